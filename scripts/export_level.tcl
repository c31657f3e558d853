# ============================================================================
# export_level.tcl
# Netlist and estimated parasitics of a level's stage
# ============================================================================

set from_stage $::env(CHECK_STAGE)
source flow/load.tcl

set out $::env(CHECK_OUT)
write_verilog $out.v

# Global routes give the closer estimate once a stage has them
if {[catch {estimate_parasitics -global_routing -spef_file $out.spef}]} {
    estimate_parasitics -placement -spef_file $out.spef
    set source placement
} else {
    set source global-route
}
set handle [open $out.source w]
puts $handle $source
close $handle
