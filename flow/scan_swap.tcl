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

global_connect

write_db $build/scan_swap.odb
