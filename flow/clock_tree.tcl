# ============================================================================
# clock_tree.tcl
# Clock trees, repair at two corners, legal placement
# ============================================================================

set from_stage placed
source flow/load.tcl
read_sdc constraints/$config.func.sdc

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* SDF* DFFHQN* DFFLQN* DLL* DHL*}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The tree builder follows core_clk into the rx and ring muxes and pads every
# core branch to the depth of the rx tree behind its mux. The muxes' core_clk
# inputs are therefore taken off while the trees are built, and put back on
# the core_clk port afterwards, so that each tree is balanced alone. In shift
# the rx and ring trees then run from the core_clk pin beside the core tree,
# and the chains cross between them only at lockup latches.
set block [ord::get_db_block]
set test_inputs {}
foreach inst [$block getInsts] {
    if {[string match *_clk_mux.u_mux [$inst getName]]} {
        set iterm [$inst findITerm A1]
        if {[[$iterm getNet] getName] ne "core_clk"} {
            error "clock_tree: [$inst getName] takes [[$iterm getNet] getName] on A1, not core_clk"
        }
        lappend test_inputs $inst [$iterm getNet]
        $iterm disconnect
    }
}

# Options that only the router in use takes (the skew bound, and no copies
# of the muxes) come from tools/tools.mk.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root    BUFx24_ASAP7_75t_L
set tree_options  [expr {[info exists ::env(FLOW_CLOCK_TREE_OPTIONS)] ? $::env(FLOW_CLOCK_TREE_OPTIONS) : {}}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root {*}$tree_options
report_cts -out_file $build/clock_tree.rpt

# Copies of a mux that the tree builder may have made share its rx or ring
# input, and get the core_clk input back too.
foreach {mux net} $test_inputs {
    foreach iterm [[[$mux findITerm B1] getNet] getITerms] {
        set copy [$iterm getInst]
        set input [$copy findITerm A1]
        if {[$copy getMaster] eq [$mux getMaster] && [$input getNet] eq "NULL"} {
            $input connect $net
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Read again, so that every port budget counts from the mean arrival of the
# built tree at each corner.
set ::clock_tree_built 1
source flow/scenes.tcl

estimate_parasitics -placement
report_clock_latency
report_clock_skew

# ----------------------------------------------------------------------------
# Repair, both modes at SS and FF
# ----------------------------------------------------------------------------
set setup_margin 10.0
set hold_margin  2.0

repair_design
repair_timing -setup -setup_margin $setup_margin

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# Hold is repaired with LVT buffers alone. Their delay grows less from FF
# to SS than that of RVT buffers, so the port paths, whose window between
# the setup budget and hold at FF is narrowest, close with them.
set_dont_use {BUF*_ASAP7_75t_R}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
unset_dont_use {BUF*_ASAP7_75t_R}

# New cells of the hold repair are renamed with their own prefix, so that
# later stages and the area report can still find them.
set hold_count 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst rename "hold_fix_tree_$hold_count"
        incr hold_count
    }
}
puts "clock_tree: $hold_count hold-fix cells"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port meets a buffer of its own, so that the views give the
# top one known load and drive. Synthesis and hold repair leave most ports
# so, and only the rest get one here.
source flow/port_buffers.tcl
set buffered [buffer_ports]
puts "clock_tree: port buffers on [llength $buffered] ports: $buffered"

detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach scene {func_SS func_FF shift_SS shift_FF} {
    puts [format "clock_tree: %-8s setup %8.1f ps  hold %8.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

write_db $build/clock_tree.odb
write_def $build/clock_tree.def
