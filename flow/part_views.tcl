# ============================================================================
# part_views.tcl
# Abstract and timing view of the partition
# ============================================================================
# One session writes one corner's timing view, because with several corners
# loaded every view would get the slow clock-to-output.

set from_stage $::env(FLOW_VIEW_STAGE)
source flow/load.tcl

# The routed partition is timed on its extracted wires and built trees. The
# parasitics come first, so that the port budgets count from the mean clock
# arrival on those wires.
if {$from_stage eq "final"} {
    set ::clock_tree_built 1
    read_spef $build/final.spef
}

# The top times its paths into the partition from its own drivers, so the
# view is written without the driving cells of the partition's SDC.
set abstract_views 1
read_sdc constraints/$config.func.sdc
if {$from_stage ne "final"} {
    estimate_parasitics -placement
}

write_timing_model -library_name dmp_part_$lib_corner -cell_name dmp_part $build/dmp_part_$lib_corner.lib

if {$lib_corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/dmp_part.lef
}
