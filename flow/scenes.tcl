# ============================================================================
# scenes.tcl
# Timing scenes of both modes at several corners
# ============================================================================
# Sourced after load.tcl, which has read the slow libraries. Cell pins and
# functions come from the first library read, and each scene takes its
# delays from the libraries named here.

if {![info exists scene_corners]} {
    set scene_corners {SS FF}
}

set lib_dir $platform/lib/NLDM
foreach corner $scene_corners {
    if {$corner eq $lib_corner} {
        continue
    }
    foreach tag $vt_tags {
        set vt [dict get $vt_names $tag]
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz] 0]
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
}

proc corner_libraries {corner} {
    set names {}
    foreach library [get_libs *] {
        set name [get_name $library]
        if {[string match "*_${corner}_*" $name] || [string match fakeram* $name]} {
            lappend names $name
        }
    }
    return $names
}

foreach mode $modes {
    read_sdc -mode $mode constraints/$config.$mode.sdc
}
foreach mode $modes {
    foreach corner $scene_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
}
set_mode func
