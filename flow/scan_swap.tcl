# ============================================================================
# scan_swap.tcl
# Flip-flops to scan flip-flops
# ============================================================================

set from_stage pdn
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# A scan flip-flop has the pins of its plain twin plus SI and SE, so each is
# rebuilt under the same name with its nets, and SE joins scan_en at once.
# Flip-flops with an asynchronous reset (the reset synchronizers) have no
# scan twin and stay off the chains.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set scan_name ""
    foreach {plain scan} $scan_swap {
        if {[string match ${plain}_* $master_name]} {
            set scan_name [string map [list $plain $scan] $master_name]
        }
    }
    if {$scan_name eq ""} {
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flip-flops swapped"

# ----------------------------------------------------------------------------
# Clock gates of synthesis
# ----------------------------------------------------------------------------
# Gates that synthesis put on register enables come with their test enable
# on a tie cell. It joins scan_en, so that shift clocks every register, and
# the tie cells left without a load go.
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq "NULL" || $net eq $scan_enable} {
        continue
    }
    set tied 0
    foreach iterm [$net getITerms] {
        if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied} {
        error "scan_swap: clock gate [$inst getName] has its test enable on [$net getName], neither scan_en nor a tie"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
}

set removed 0
foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm L] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "scan_swap: $joined clock gates joined to scan_en, $removed tie cells removed"

global_connect

write_db $build/scan_swap.odb
