#!/bin/sh
# ============================================================================
# unit_F.sh
# Simulator runs of the egress FIFO and ring node benches
# ============================================================================
# Usage: tools/unit_F.sh OUT_FOLDER BENCH SEED...
# One four-state run per seed, then one from a random two-state start.

root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
bench=$2
shift 2
mkdir -p "$out"

failed=0

# check LOG STATUS NAME
check() {
    if [ "$2" -eq 0 ] && grep -q '^PASS' "$1"; then
        echo "PASS $3"
    else
        echo "FAIL $3 (exit $2), see $1"
        grep -E '^(ERROR|FATAL)' "$1" | head -3
        failed=1
    fi
}

# ----------------------------------------------------------------------------
# Four-state runs
# ----------------------------------------------------------------------------
for seed in "$@"; do
    log="$out/$bench.poppy.$seed.log"
    poppy sim -F "$root/tb/unit/$bench.f" --timescale 1ps/10fs --top "$bench" \
        --seed "$seed" --threads 1 --build-threads 4 > "$log" 2>&1
    check "$log" $? "$bench poppy four-state seed $seed"
done

# ----------------------------------------------------------------------------
# Random two-state start
# ----------------------------------------------------------------------------
seed=${1:-1}
log="$out/$bench.poppy.random.log"
poppy sim -F "$root/tb/unit/$bench.f" --timescale 1ps/10fs --top "$bench" \
    --seed "$seed" --threads 1 --build-threads 4 \
    --two-state=random:"$seed" --two-state-module "${bench#tb_}" > "$log" 2>&1
check "$log" $? "$bench poppy random start seed $seed"

exit $failed
