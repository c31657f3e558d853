# ============================================================================
# top_pdn.tcl
# Top power grid, rails to the M8 and M9 mesh
# ============================================================================

set from_stage floorplan
source flow/load.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid and mesh
# ----------------------------------------------------------------------------
# Rails and M5/M6 straps match the partition's own grid. M7 straps cross the
# partitions to meet their M6 supply pins, and the M8/M9 mesh takes the
# supply from the bumps over the whole die.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 8.4   -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 8.4   -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's via arrays are too close on V6 and V8 at the stock pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Their M6 pins meet the M7 straps that pass over them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# Their supply runs on M4 across the macro and meets the core M5 straps,
# which pass over it because the macro blocks only M1 to M4.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

write_db $build/pdn.odb
