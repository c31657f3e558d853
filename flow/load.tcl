# ============================================================================
# load.tcl
# Libraries, design and parasitic settings of a stage
# ============================================================================

source flow/settings.tcl

set_thread_count $threads

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}
if {$level eq "dmp_top"} {
    read_lef $::env(FLOW_PARTITION_LEF)
}

# ----------------------------------------------------------------------------
# Timing views, one corner
# ----------------------------------------------------------------------------
set lib_dir $platform/lib/NLDM
foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_2*.lib.gz] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
}
foreach memory $memories {
    read_liberty $lib_dir/$memory.lib
}
if {$level eq "dmp_top"} {
    read_liberty $::env(FLOW_PARTITION_LIB_$lib_corner)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[info exists from_netlist]} {
    read_verilog $from_netlist
    link_design $level
} else {
    read_db $build/$from_stage.odb
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
