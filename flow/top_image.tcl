# ============================================================================
# top_image.tcl
# Picture of the routed top
# ============================================================================
# Run in openroad with QT_QPA_PLATFORM=offscreen; the layout comes as DEF.

set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$memory.lef
}
read_lef $::env(FLOW_PARTITION_LEF)
set stage [expr {[info exists ::env(FLOW_FROM_STAGE)] ? $::env(FLOW_FROM_STAGE) : "final"}]
read_def $build/$stage.def

# Supply nets, fillers and the three lowest metals, which lie over the
# cells, are hidden. A session without a window refuses
# gui::set_display_controls, so save_image takes them as options.
set hidden {Nets/Power Nets/Ground Instances/Physical/Fill\ cell Layers/M8 Layers/M9 Layers/V8}
foreach layer {1 2 3} {
    lappend hidden Layers/M$layer Layers/V$layer
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}

set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / 1000.0 / 1600.0}]
set picture [expr {$stage eq "final" ? "doc/images/dmp_top_routed.png" : "doc/images/dmp_top_$stage.png"}]
if {[info exists ::env(FLOW_PICTURE)]} {
    set picture $::env(FLOW_PICTURE)
}
save_image -resolution $resolution {*}$options $picture
