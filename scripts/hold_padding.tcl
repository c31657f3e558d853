# ============================================================================
# hold_padding.tcl
# Over-repaired hold on a copy, for the cell-mix demonstration
# ============================================================================

set from_stage $::env(CHECK_STAGE)
source flow/load.tcl
read_sdc constraints/$config.func.sdc

# Every register is padded to this much hold slack, far beyond the
# uncertainty, so that the hold cells pass the area limit.
set margin 200.0

estimate_parasitics -placement
repair_timing -hold -hold_margin $margin -max_buffer_percent 100 -allow_setup_violations

file mkdir $::env(CHECK_OUT)
write_db $::env(CHECK_OUT)/padded.odb
