#!/bin/sh
# ============================================================================
# ci.sh
# Continuous-integration steps with a pass count
# ============================================================================

# Every step runs even after a failure, so one run shows every miss. A step
# passes on exit status 0 only. The steps run in four lanes side by side:
# the sign-off command's source checks of each level, those of the
# derivative's and the low-power revision's levels, and the benches and
# layout steps. No lane reads
# what another writes: the source checks read only the RTL, the benches and
# the design files, and each writes its own folder.
# The results are printed in a fixed order once every lane has ended. A
# failed step whose name is a key of signoff/pending is a listed miss: it is
# printed with its reason and does not fail the run. A listed step that
# passes fails the run, so that its entry is taken out.

THREADS=${THREADS:-4}
LOG=build/ci
mkdir -p "$LOG"

# Jobs for each sign-off lane. The derivative's lane and the layout lane
# end within about ten minutes, and the mutants of the block's two levels
# then run alone for the rest, so those two lanes get half the cores each
# and the first minutes are oversubscribed. The derivative's and revision's
# lane runs no coverage or mutants, so a quarter of what the layout lane
# leaves serves it.
CORES=$(nproc 2> /dev/null || echo 4)
LANE_CORES=$(( CORES / 2 ))
[ "$LANE_CORES" -ge 1 ] || LANE_CORES=1

C60_CORES=$(( (CORES - THREADS) / 4 ))
[ "$C60_CORES" -ge 1 ] || C60_CORES=1

STEPS=""

# Runs one step and leaves its exit status in $LOG/NAME.status
step() {
    name=$1
    shift
    rm -f "$LOG/$name.status"
    if "$@" > "$LOG/$name.log" 2>&1; then
        echo 0 > "$LOG/$name.status"
    else
        echo 1 > "$LOG/$name.status"
    fi
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Sign-off command on the sources, each level. Coverage runs from RTL freeze
# on.
lane_signoff_part() {
    step signoff_part signoff run signoff/dmp_part.toml --only lock,design,bench,coverage,mutants \
        -j "$LANE_CORES" --out build/ci/signoff_part
}

lane_signoff_top() {
    step signoff_top signoff run signoff/dmp_top.toml --only lock,design,bench,coverage,mutants \
        -j "$LANE_CORES" --out build/ci/signoff_top
}

# Source checks of the 60 MHz-carrier derivative, partition then top
lane_signoff_c60() {
    step signoff_part_c60 signoff run signoff/dmp_part_c60.toml --only design,bench \
        -j "$C60_CORES" --out build/ci/signoff_part_c60
    step signoff_top_c60 signoff run signoff/dmp_top_c60.toml --only design,bench \
        -j "$C60_CORES" --out build/ci/signoff_top_c60
    step signoff_part_lp signoff run signoff/dmp_part_lp.toml --only design,bench \
        -j "$C60_CORES" --out build/ci/signoff_part_lp
    step signoff_top_lp signoff run signoff/dmp_top_lp.toml --only design,bench \
        -j "$C60_CORES" --out build/ci/signoff_top_lp
}

# Specification, model and unit benches, then the layout steps. The top is
# placed on views of the placed partition, so that CI routes nothing.
lane_layout() {
    step lock            signoff lock
    step model           python3 model/test_model.py
    step cases           python3 tests/gen_cases.py --check
    step unit_egress     sh tb/unit/run_unit.sh tb_dmp_egress_fifo
    step unit_ring       sh tb/unit/run_unit.sh tb_dmp_ring_node
    step unit_mf         sh tools/unit_P1.sh
    step unit_part       sh tools/unit_P2.sh
    step unit_part_c60   env MF_LANES=1 CARRIER_PRB=162 sh tools/unit_P2.sh
    step unit_top_math   sh tools/unit_T.sh
    step unit_top_ctrl   sh tools/unit_C.sh
    step unit_vectors    sh tools/unit_v.sh
    export PART_VIEW_STAGE=placed
    # Partition through global placement, its checks and the equivalence
    # proof, then early sign-off of every level
    step flow            make THREADS="$THREADS" ci-flow
    step floorplan       make THREADS="$THREADS" check-floorplan
    step floorplan_demo  make THREADS="$THREADS" check-floorplan-demo
    step early           make THREADS="$THREADS" early
    # The revision's top synthesized on its placed partition's views and
    # proved against the RTL under its design define
    step top_proof_lp    make THREADS="$THREADS" REVISION=lp top-proof
}

STEPS="lock model cases unit_egress unit_ring unit_mf unit_part unit_part_c60 unit_top_math unit_top_ctrl unit_vectors"
STEPS="$STEPS signoff_part signoff_top signoff_part_c60 signoff_top_c60 signoff_part_lp signoff_top_lp"
STEPS="$STEPS flow floorplan floorplan_demo early top_proof_lp"

echo "four lanes: layout at $THREADS threads, each sign-off lane at $LANE_CORES cores, the derivative's and revision's at $C60_CORES"
lane_signoff_part &
part_lane=$!
lane_signoff_top &
top_lane=$!
lane_signoff_c60 &
c60_lane=$!
lane_layout
wait "$part_lane"
wait "$top_lane"
wait "$c60_lane"

# ----------------------------------------------------------------------------
# Results in a fixed order
# ----------------------------------------------------------------------------
passed=0
failed=0
listed=0
failures=""
for name in $STEPS; do
    echo "=== $name"
    status=$(cat "$LOG/$name.status" 2> /dev/null)
    reason=$(awk -v key="$name" '$1 == key { $1 = ""; print substr($0, 2) }' signoff/pending 2> /dev/null)
    if [ "$status" = "0" ] && [ -n "$reason" ]; then
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name passed but is listed in signoff/pending: take its entry out"
    elif [ "$status" = "0" ]; then
        passed=$((passed + 1))
        echo "pass $name"
    elif [ "$status" = "1" ] && [ -n "$reason" ]; then
        listed=$((listed + 1))
        echo "MISS $name, listed in signoff/pending: $reason"
        tail -15 "$LOG/$name.log" 2> /dev/null
    else
        # A step that left no status did not run to its end: it fails
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name (last lines of $LOG/$name.log)"
        tail -15 "$LOG/$name.log" 2> /dev/null
    fi
done

echo
echo "failed steps:${failures:- none}"
echo "$passed passed, $listed listed misses, $failed failed"
[ "$failed" -eq 0 ]
