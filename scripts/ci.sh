#!/bin/sh
# ============================================================================
# ci.sh
# Continuous-integration steps with a pass count
# ============================================================================

# Every step runs even after a failure, so one run shows every miss. A step
# passes on exit status 0 only.

THREADS=${THREADS:-4}
LOG=build/ci
mkdir -p "$LOG"
passed=0
failed=0
failures=""

step() {
    name=$1
    shift
    echo "=== $name"
    if "$@" > "$LOG/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass $name"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name (last lines of $LOG/$name.log)"
        tail -15 "$LOG/$name.log"
    fi
}

# Specification, model and unit benches
step lock            signoff lock
step model           python3 model/test_model.py
step cases           python3 tests/gen_cases.py --check
step unit_fifo_ring  sh tb/unit/run_unit.sh
step unit_mf         sh tools/unit_P1.sh
step unit_part       sh tools/unit_P2.sh
step unit_top_math   sh tools/unit_T.sh
step unit_top_ctrl   sh tools/unit_C.sh
step unit_vectors    sh tools/unit_v.sh

# Sign-off command on the sources, each level. Coverage runs from RTL
# freeze on.
step signoff_part    signoff run signoff/dmp_part.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_part
step signoff_top     signoff run signoff/dmp_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top

# The top is placed on views of the placed partition, so that CI routes
# nothing.
export PART_VIEW_STAGE=placed

# Partition through global placement, its checks and the equivalence proof
step flow            make THREADS="$THREADS" ci-flow
step floorplan       make THREADS="$THREADS" check-floorplan
step floorplan_demo  make THREADS="$THREADS" check-floorplan-demo

# Early sign-off of every level
step early           make THREADS="$THREADS" early

echo
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
