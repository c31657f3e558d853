# ============================================================================
# image.tcl
# Picture of a placed level
# ============================================================================
# Run in openroad with QT_QPA_PLATFORM=offscreen; the layout comes as DEF.

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$memory.lef
}
if {$level eq "dmp_top"} {
    read_lef $::env(FLOW_PARTITION_LEF)
}
read_def $build/placed.def

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Misc/Instances/*" visible true

# About 1200 pixels across, whatever the level's size
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / 1000.0 / 1200.0}]
set picture [expr {[info exists ::env(FLOW_PICTURE)] ? $::env(FLOW_PICTURE) : "doc/images/${level}_placed.png"}]
save_image -resolution $resolution $picture
