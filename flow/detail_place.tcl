# ============================================================================
# detail_place.tcl
# Repair, legal placement and placed timing
# ============================================================================

set from_stage scan_stitch
source flow/load.tcl
read_sdc constraints/$config.func.sdc

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* SDF* DFFHQN* DFFLQN* DLL* DHL*}

# ----------------------------------------------------------------------------
# New cells of the scan stitch
# ----------------------------------------------------------------------------
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source flow/spares.tcl

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
# scan_en is held by case analysis in both modes, so its port is named here
# to get a buffer tree like any other high fanout net.
set port_repair_options [expr {[info exists ::env(FLOW_PORT_REPAIR_OPTIONS)] ? $::env(FLOW_PORT_REPAIR_OPTIONS) : {}}]
repair_design {*}$port_repair_options
repair_timing -setup

detailed_placement
improve_placement
check_placement -verbose

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
