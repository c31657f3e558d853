# ============================================================================
# block_views.tcl
# Hand-off abstract and timing view of a level
# ============================================================================
# One session writes one corner's timing view, because with several corners
# loaded every view would get the slow clock-to-output.

set from_stage [expr {[info exists ::env(FLOW_FROM_STAGE)] ? $::env(FLOW_FROM_STAGE) : "final"}]
source flow/load.tcl

set out $::env(VIEWS_OUT)
set ::clock_tree_built 1
read_spef $build/$from_stage.spef

# ----------------------------------------------------------------------------
# Constraints of the view
# ----------------------------------------------------------------------------
# The view must carry no driving cell, since the arcs would then include it
# at every port (about 25 ps). The top's SDC sets one unconditionally, so
# set_driving_cell is ignored while the SDC is read.
set abstract_views 1
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/$config.func.sdc
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

# The top's view leaves scan_en and the partitions' scan outputs free, as the
# partition's view does, so that it keeps the arcs that shift needs.
if {$level eq "dmp_top"} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_pins {u_part*/scan_out[*]}]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# A derivative names its files and libraries after its level, and its cell
# keeps the module's name.
set view [expr {[info exists ::env(VIEWS_NAME)] ? $::env(VIEWS_NAME) : $level}]
write_timing_model -library_name ${view}_$lib_corner -cell_name $level $out/${view}_$lib_corner.lib

if {$lib_corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$view.lef
}
