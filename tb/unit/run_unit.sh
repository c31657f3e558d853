#!/bin/sh
# ============================================================================
# run_unit.sh
# Unit benches of the egress FIFO and ring node
# ============================================================================
# Usage: tb/unit/run_unit.sh [BENCH...]
# UNIT_OUT (default build/unit_f) and UNIT_SEEDS (default "1 2 3") may be set.
# To see it fail, break a copy of the tree and run the copy's own script:
#   d=$(mktemp -d) && cp -r rtl tb tools "$d" &&
#   sed -i 's/load_close  = closing/load_close  = 0 \& closing/' "$d/rtl/dmp_egress_fifo.v" &&
#   "$d/tb/unit/run_unit.sh" tb_dmp_egress_fifo

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_OUT:-$root/build/unit_f}
seeds=${UNIT_SEEDS:-1 2 3}
benches=${*:-tb_dmp_egress_fifo tb_dmp_ring_node}

mkdir -p "$out"
failed=0

for bench in $benches; do

    # ------------------------------------------------------------------------
    # Verilator from a random start state
    # ------------------------------------------------------------------------
    build="$out/verilator/$bench"
    mkdir -p "$build"
    if verilator --binary --timing -j 4 --timescale 1ps/10fs -Wno-fatal \
        --x-assign unique --x-initial unique --top "$bench" \
        -F "$root/tb/unit/$bench.f" --Mdir "$build" -o sim > "$build/build.log" 2>&1; then
        for seed in $seeds; do
            log="$out/$bench.verilator.$seed.log"
            "$build/sim" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
            status=$?
            if [ "$status" -eq 0 ] && grep -q '^PASS' "$log"; then
                echo "PASS $bench verilator seed $seed"
            else
                echo "FAIL $bench verilator seed $seed (exit $status), see $log"
                grep -E '%Error|%Fatal' "$log" | head -3
                failed=1
            fi
        done
    else
        echo "FAIL $bench verilator build, see $build/build.log"
        failed=1
    fi

    # ------------------------------------------------------------------------
    # Simulator, four-state and random two-state
    # ------------------------------------------------------------------------
    sh "$root/tools/unit_F.sh" "$out" "$bench" $seeds || failed=1
done

if [ "$failed" -ne 0 ]; then
    echo "unit benches FAILED"
    exit 1
fi
echo "unit benches passed"
