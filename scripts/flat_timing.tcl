# ============================================================================
# flat_timing.tcl
# Flat setup and hold across both levels, one mode
# ============================================================================

set mode     $::env(FLAT_MODE)
set out      $::env(FLAT_OUT)
set label    "$mode $::env(FLAT_STAGE)"
set platform $::env(FLAT_PLATFORM)
set config   [expr {[info exists ::env(FLAT_CONFIG)] ? $::env(FLAT_CONFIG) : "dmp_top"}]
set corners  {SS TT FF}

set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF)]
foreach path $inputs {
    if {![file exists $path]} {
        puts "FAIL flat_timing $label: cannot run: no file $path"
        exit 1
    }
}
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries, every corner
# ----------------------------------------------------------------------------
define_corners {*}$corners

set lib_dir $platform/lib/NLDM
foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # The macros have a typical view only, derated in the constraints
    foreach memory {fakeram_256x128 fakeram_256x64} {
        read_liberty -corner $corner $lib_dir/$memory.lib
    }
}

# ----------------------------------------------------------------------------
# Both levels, linked with their hierarchy
# ----------------------------------------------------------------------------
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier dmp_top

set partitions {u_part0 u_part1 u_part2 u_part3}
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PART_SPEF)
}
report_parasitic_annotation -report_unannotated > $out/${mode}_annotation.rpt

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
if {$::env(FLAT_PROPAGATED)} {
    set ::clock_tree_built 1
}
read_sdc constraints/$config.$mode.sdc

# In func the partitions' rx_clk is the top's rx_clk{n}, and their FIFO
# pointers cross into core_clk inside them. The top's constraints bound only
# the other direction, so the partition's own bound is repeated here.
if {$mode eq "func"} {
    foreach index {0 1 2 3} {
        set_max_delay 889.0 -ignore_clock_latency -from [get_clocks rx_clk$index] -to [get_clocks core_clk]
        set_false_path -hold -from [get_clocks rx_clk$index] -to [get_clocks core_clk]
    }
}

# ----------------------------------------------------------------------------
# Boundary groups
# ----------------------------------------------------------------------------
proc partition_pins {patterns} {
    global partitions
    set pins {}
    foreach partition $partitions {
        foreach pattern $patterns {
            set pins [concat $pins [get_pins -quiet $partition/$pattern]]
        }
    }
    return $pins
}

set groups [dict create \
    partial_sums   [partition_pins {ps_data[*] ps_valid ps_kind ps_lost}] \
    estimate_write [partition_pins {est_addr[*] est_ce[*] est_we est_wdata[*]}] \
    estimate_read  [partition_pins {est_rdata[*]}] \
    schedule       [partition_pins {sched_go sched_mode[*] sched_bundle[*] sched_pilot[*]}] \
    fifo_head      [partition_pins {smp_ready smp_head smp_slot[*] smp_symbol[*] smp_aligned}] \
    ring           [partition_pins {ring_in_data[*] ring_in_valid ring_out_data[*] ring_out_valid}]]

# The chains carry data only in shift, where scan_out is not held low
if {$mode eq "shift"} {
    dict set groups scan [partition_pins {scan_in[*] scan_out[*]}]
}

# The low-power revision's macro clock gates: each enable is checked against
# its own gate's clock pin. In shift the gates are held open.
if {[string match *_lp $config] && $mode eq "func"} {
    dict set groups estimate_gates [get_pins -quiet {u_est_gate*/ENA}]
    dict set groups weight_gates   [get_pins -quiet {u_wgt_gate*/ENA}]
}

dict for {group pins} $groups {
    if {[llength $pins] == 0} {
        puts "FAIL flat_timing $label: cannot run: no partition pin of group $group"
        exit 1
    }
}

proc report_title {path text} {
    set handle [open $path a]
    puts $handle "\n# $text"
    close $handle
}

proc worst_through {pins delay corner} {
    global worst_path
    set worst ""
    foreach path [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_path "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Slack per corner
# ----------------------------------------------------------------------------
set failed 0
set lines {}
set path_lines {}
lappend path_lines [format "%-16s %-6s %-5s %10s  %s" group corner check slack "startpoint -> endpoint"]
lappend lines [format "%-16s %-6s %10s %10s" group corner setup_ps hold_ps]
foreach corner $corners {
    set setup [worst_slack -max -corner $corner]
    set hold  [worst_slack -min -corner $corner]
    lappend lines [format "%-16s %-6s %10.1f %10.1f" all $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
        set failed 1
    }
    dict set worst $corner [list $setup $hold]

    set report $out/${mode}_$corner.rpt
    close [open $report w]
    report_title $report "all paths, hold"
    report_checks -path_delay min -corner $corner -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $report
    report_title $report "all paths, setup"
    report_checks -path_delay max -corner $corner -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $report
    dict for {group pins} $groups {
        set group_setup [worst_through $pins max $corner]
        set setup_path  $worst_path
        set group_hold  [worst_through $pins min $corner]
        set hold_path   $worst_path
        if {$group_setup eq "" || $group_hold eq ""} {
            puts "FAIL flat_timing $label: cannot run: no timed path through group $group at $corner"
            exit 1
        }
        lappend lines [format "%-16s %-6s %10.1f %10.1f" $group $corner $group_setup $group_hold]
        lappend path_lines [format "%-16s %-6s %-5s %10.1f  %s" $group $corner setup $group_setup $setup_path]
        lappend path_lines [format "%-16s %-6s %-5s %10.1f  %s" $group $corner hold $group_hold $hold_path]
        report_title $report "$group, hold"
        report_checks -through $pins -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded >> $report
        report_title $report "$group, setup"
        report_checks -through $pins -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded >> $report
    }
}

set table [open $out/${mode}_summary.txt w]
foreach line $lines {
    puts $line
    puts $table $line
}
close $table

set table [open $out/${mode}_paths.txt w]
puts $table [join $path_lines "\n"]
close $table

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set setup_worst ""
set hold_worst ""
dict for {corner slacks} $worst {
    lassign $slacks setup hold
    if {$setup_worst eq "" || $setup < [lindex $setup_worst 0]} {
        set setup_worst [list $setup $corner]
    }
    if {$hold_worst eq "" || $hold < [lindex $hold_worst 0]} {
        set hold_worst [list $hold $corner]
    }
}
set figure [format "worst setup %.1f ps (%s), worst hold %.1f ps (%s), %s" \
    {*}$setup_worst {*}$hold_worst $::env(FLAT_NOTE)]
if {$failed} {
    puts "FAIL flat_timing $label: $figure"
    exit 1
}
puts "PASS flat_timing $label: $figure"
exit 0
