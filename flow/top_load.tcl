# ============================================================================
# top_load.tcl
# Top libraries, design and timing scenes by mode and corner
# ============================================================================

source flow/settings.tcl

set_thread_count $threads

if {![info exists corners]} {
    set corners {SS FF}
}
if {![info exists scene_modes]} {
    set scene_modes $modes
}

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
read_lef $::env(FLOW_PARTITION_LEF)

# ----------------------------------------------------------------------------
# Timing views of every corner
# ----------------------------------------------------------------------------
# The first corner's libraries are read first, since cells take their pins
# from them. The SRAM views are typical only and serve every corner, with
# the derate that the SDC puts on them.
set lib_dir $platform/lib/NLDM
foreach corner $corners {
    foreach tag $vt_tags {
        set vt [dict get $vt_names $tag]
        foreach group {AO INVBUF OA SIMPLE} {
            set files [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]]
            read_liberty [lindex $files 0]
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty $::env(FLOW_PARTITION_LIB_$corner)
}
foreach memory $memories {
    read_liberty $lib_dir/$memory.lib
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
read_db $build/$from_stage.odb

source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------
proc corner_libraries {corner} {
    set names {}
    foreach library [get_libs *] {
        set name [get_name $library]
        if {[string match "*_${corner}_*" $name] || $name eq "dmp_part_$corner" || [string match fakeram* $name]} {
            lappend names $name
        }
    }
    return $names
}

foreach mode $scene_modes {
    read_sdc -mode $mode constraints/$config.$mode.sdc
}
foreach mode $scene_modes {
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
}
set_mode [lindex $scene_modes 0]
