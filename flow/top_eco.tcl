# ============================================================================
# top_eco.tcl
# Metal-only functional change on the top's spares
# ============================================================================

set from_stage final
set corners {SS TT FF}
set ::clock_tree_built 1
source flow/top_load.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# The global router follows the edits from here, so that only the nets they
# touch get new guides.
global_route -start_incremental

# Nets of the 1.0 netlist, found by their function:
#   net3390  a_start & core reset released & no egress reset (u_pktz)
#   _07439_  QN of u_pktz.a_flag
#   _12629_  D of u_pktz.stock[38]
#   _16864_  reg_addr == 0 (u_top_regs read select of ID)
#   _16865_  its complement
#   _16871_  D of u_ring_node.resp_rdata[0]
#   _16874_  D of u_ring_node.resp_rdata[1]
# Each row: spare, register pin that takes the new net, the new net, then the
# spare's input pins and the nets they take. An empty register pin leaves the
# spare's output on a new net that a later row reads.
set patch {
    spare_c17_inv_0  {}                                  eco_a_flag    {A _07439_}
    spare_c17_mux_0  {u_pktz.stock[38]$_DFF_P_ D}        eco_stock_38  {A1 net3390 A2 eco_a_flag B1 _12629_ B2 _12629_}
    spare_c15_mux_0  {u_ring_node.resp_rdata[1]$_DFF_P_ D} eco_rdata_1 {A1 _16864_ A2 _16864_ B1 _16874_ B2 _16874_}
    spare_c15_mux_1  {u_ring_node.resp_rdata[0]$_DFF_P_ D} eco_rdata_0 {A1 _16871_ A2 _16865_ B1 _16871_ B2 _16865_}
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "top_eco: no net $name"
    }
    return $net
}

proc find_pin {instance pin} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} {
        error "top_eco: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "top_eco: no pin $instance/$pin"
    }
    return $iterm
}

# Nets whose pins change, and the spares' tie nets that lose pins
set changed {}
set cut {}
set used {}
set spare_record [open $build/spares.txt]
set spare_masters [dict create]
foreach {name master} [read $spare_record] {
    dict set spare_masters $name $master
}
close $spare_record

foreach {spare register output inputs} $patch {
    if {![dict exists $spare_masters $spare]} {
        error "top_eco: $spare is not a spare of the base"
    }
    # Spares are dont_touch so that repair never sizes them. The hold is
    # lifted for the edit and put back after it.
    set inst [$block findInst $spare]
    $inst setDoNotTouch 0
    foreach {pin net_name} $inputs {
        set iterm [find_pin $spare $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            lappend changed [$old getName]
            lappend cut [$old getName]
            $old setDoNotTouch 0
            $iterm disconnect
        }
        if {[$block findNet $net_name] eq "NULL"} {
            error "top_eco: $spare/$pin reads $net_name before any row drives it"
        }
        [find_net $net_name] setDoNotTouch 0
        $iterm connect [find_net $net_name]
        lappend changed $net_name
    }

    set net [odb::dbNet_create $block $output]
    [find_pin $spare Y] connect $net
    lappend changed $output
    if {$register ne ""} {
        set iterm [find_pin {*}$register]
        set old [$iterm getNet]
        lappend changed [$old getName]
        lappend cut [$old getName]
        $old setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
    }

    $inst setDoNotTouch 1
    set cluster [lindex [split $spare _] 1]
    lappend used [list $spare [[$inst getMaster] getName] $cluster]
}

# A net that lost a pin is routed anew, since its old wire still runs to
# that pin. A net that only gained one keeps its wire and gets a branch.
set changed [lsort -unique $changed]
foreach name [lsort -unique $cut] {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# Every net that the patch leaves alone is held, and the changed nets keep to
# M2 to M4, so the upper masks stay as in the base.
foreach net [$block getNets] {
    set name [$net getName]
    if {[lsearch -exact -sorted $changed $name] < 0 && [$net getSigType] ni {POWER GROUND}} {
        set_dont_touch $name
    }
}
set_net_routing -layers M2-M4 $changed

global_route -end_incremental
detailed_route -output_drc $build/eco_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -bridge_antennas -verbose 1

set faults [check_wiring]
puts "top_eco: check_wiring faults $faults"
set antenna_faults [check_antennas]
puts "top_eco: antenna violations $antenna_faults"

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
set channel [open $build/eco_spares.txt w]
puts $channel "# Spares used by the top's functional change: instance, master, cluster"
foreach row $used {
    puts $channel [join $row " "]
}
close $channel

set channel [open $build/eco_nets.txt w]
puts $channel "# Nets whose pins or wires the top's functional change altered"
foreach name $changed {
    puts $channel $name
}
close $channel

write_db $build/eco.odb
write_def $build/eco.def
write_verilog $build/eco.v
write_verilog -include_pwr_gnd $build/eco_pg.v
