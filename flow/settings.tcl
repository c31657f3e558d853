# ============================================================================
# settings.tcl
# Flow settings of both levels, by stage
# ============================================================================

set level $::env(FLOW_LEVEL)

# A speed grade keeps the level's modules and names its own constraints and
# limits (dmp_part_1250).
set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : $level}]
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set vt_tags     [expr {[info exists ::env(FLOW_VTS)] ? $::env(FLOW_VTS) : {R L SL}}]
set vt_names    {R RVT L LVT SL SLVT}
set lib_corner  [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set site        asap7sc7p5t
set tap_master  TAPCELL_ASAP7_75t_R
set memories    {fakeram_256x128 fakeram_256x64}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set row_height  0.270
set site_width  0.054

if {$level eq "dmp_part"} {
    set target_utilization 0.58
    set core_aspect        0.62
    set core_margin        1.08
    set min_routing_layer  M2
    set max_routing_layer  M6
    set pin_layer_vertical   M5
    set pin_layer_horizontal M4
} else {
    set partition_master   dmp_part
    set edge_strip         18.0
    set channel            10.0
    set north_strip        6.0
    set macro_gap          8.0
    set macro_halo         2.0
    set macro_channel      10.0
    set min_routing_layer  M2
    set max_routing_layer  M7
    set pin_layer_vertical   M5
    set pin_layer_horizontal M4
}
set tap_distance 25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains      8
set scan_swap        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set lockup_master    DLLx1_ASAP7_75t_R
set scan_out_gate    AND2x2_ASAP7_75t_R
set scan_enable_port scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
if {$level eq "dmp_part"} {
    set scan_port_base 0
} else {
    set scan_port_base 32
}
# Stages of the synchronizer wrapper, which are stitched as one unit
set sync_first_stage [list {*sync_q\[0\]*}]
set sync_stage       [list {*sync_q\[*\]*}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density  0.68
set place_seed     1
set threads        $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set modes {func shift}
