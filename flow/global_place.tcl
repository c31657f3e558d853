# ============================================================================
# global_place.tcl
# First global placement, timing driven
# ============================================================================

set from_stage scan_swap
source flow/load.tcl
read_sdc constraints/$config.func.sdc

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* SDF* DFFHQN* DFFLQN* DLL* DHL*}

global_placement -timing_driven -density $place_density -random_seed $place_seed -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build/global_place.odb
