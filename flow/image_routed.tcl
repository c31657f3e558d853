# ============================================================================
# image_routed.tcl
# Picture of the routed partition
# ============================================================================
# Run in openroad with QT_QPA_PLATFORM=offscreen. The layout comes as DEF.

set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_def $build/final.def

# Supply nets, fillers and the rails hidden, so that cells, clock and signal
# wires show. save_image takes the display settings as options, because a
# session without a window refuses gui::set_display_controls.
set hidden {Nets/Power Nets/Ground Instances/Physical/Fill\ cell Layers/M1 Layers/V1}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}

set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / 1000.0 / 1000.0}]
set picture [expr {[info exists ::env(FLOW_PICTURE)] ? $::env(FLOW_PICTURE) : "doc/images/dmp_part_routed.png"}]
save_image -resolution $resolution {*}$options $picture
