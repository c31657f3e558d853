# ============================================================================
# view_timing.tcl
# Boundary slack of the top through the partition's views
# ============================================================================

set mode     $::env(VIEWS_MODE)
set views    $::env(VIEWS_OUT)
set out      $views/view_timing
set platform $::env(FLOW_PLATFORM)
set config   [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "dmp_top"}]
set label    "view_timing $mode"
set corners  {SS TT FF}
set part     [expr {[info exists ::env(VIEWS_PART)] ? $::env(VIEWS_PART) : "dmp_part"}]
set top      [expr {[info exists ::env(VIEWS_TOP)] ? $::env(VIEWS_TOP) : "dmp_top"}]

set inputs [list $views/$top.v $views/${top}_SS.spef]
foreach corner $corners {
    lappend inputs $views/${part}_$corner.lib
}
foreach path $inputs {
    if {![file exists $path]} {
        puts "FAIL $label: cannot run: no file $path"
        exit 1
    }
}
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries and partition views, every corner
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
    foreach memory {fakeram_256x128 fakeram_256x64} {
        read_liberty -corner $corner $lib_dir/$memory.lib
    }
    read_liberty -corner $corner $views/${part}_$corner.lib
}

# ----------------------------------------------------------------------------
# Top with its partitions as views
# ----------------------------------------------------------------------------
read_verilog $views/$top.v
link_design dmp_top
read_spef $views/${top}_SS.spef

set ::clock_tree_built 1
read_sdc constraints/$config.$mode.sdc

# ----------------------------------------------------------------------------
# Boundary groups, as in the flat check
# ----------------------------------------------------------------------------
set partitions {u_part0 u_part1 u_part2 u_part3}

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
if {$mode eq "shift"} {
    dict set groups scan [partition_pins {scan_in[*] scan_out[*]}]
}
if {[string match *_lp $config] && $mode eq "func"} {
    dict set groups estimate_gates [get_pins -quiet {u_est_gate*/ENA}]
    dict set groups weight_gates   [get_pins -quiet {u_wgt_gate*/ENA}]
}

# A path into a view ends at its input pin, so inputs are taken as endpoints
proc worst_at {pins delay corner} {
    set inputs  [get_pins -quiet $pins -filter "direction == input"]
    set outputs [get_pins -quiet $pins -filter "direction == output"]
    set worst ""
    set found {}
    foreach {option objects} [list -to $inputs -through $outputs] {
        if {[llength $objects] == 0} {
            continue
        }
        foreach path [find_timing_paths $option $objects -path_delay $delay -corner $corner -sort_by_slack] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set found [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    return [list $worst {*}$found]
}

# ----------------------------------------------------------------------------
# Slack per group and corner
# ----------------------------------------------------------------------------
set table [open $out/${mode}_summary.txt w]
set paths [open $out/${mode}_paths.txt w]
puts $table [format "%-16s %-6s %10s %10s" group corner setup_ps hold_ps]
puts $paths [format "%-16s %-6s %-5s %10s  %s" group corner check slack "startpoint -> endpoint"]
foreach corner $corners {
    dict for {group pins} $groups {
        if {[llength $pins] == 0} {
            puts "FAIL $label: cannot run: no partition pin of group $group"
            exit 1
        }
        lassign [worst_at $pins max $corner] setup setup_from setup_to
        lassign [worst_at $pins min $corner] hold hold_from hold_to
        if {$setup eq "" || $hold eq ""} {
            puts "FAIL $label: cannot run: no timed path through group $group at $corner"
            exit 1
        }
        puts $table [format "%-16s %-6s %10.1f %10.1f" $group $corner $setup $hold]
        puts $paths [format "%-16s %-6s %-5s %10.1f  %s -> %s" $group $corner setup $setup $setup_from $setup_to]
        puts $paths [format "%-16s %-6s %-5s %10.1f  %s -> %s" $group $corner hold $hold $hold_from $hold_to]
    }
}
close $table
close $paths

puts "PASS $label: boundary slack through the views at [join $corners {, }]"
