# ============================================================================
# port_buffers.tcl
# A buffer of its own on every switching port
# ============================================================================

proc buffer_ports {} {
    set block [ord::get_db_block]
    set port_buffer BUFx2_ASAP7_75t_R
    set static_ports {test_mode scan_en}
    foreach clock [all_clocks] {
        lappend static_ports [get_full_name [get_property $clock sources]]
    }

    set buffered {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in $static_ports} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            set allowed {^BUF}
            set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
        } else {
            set allowed {^(BUF|INV)}
            set cells {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend cells [[[$iterm getInst] getMaster] getName]
                }
            }
        }
        if {[llength [lsearch -all -not -regexp $cells $allowed]] > 0} {
            insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
            lappend buffered [$bterm getName]
        }
    }
    return $buffered
}
