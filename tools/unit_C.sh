#!/bin/sh
# ============================================================================
# unit_C.sh
# Top control unit tests and top elaboration
# ============================================================================
# Usage: tools/unit_C.sh [seed]. Results go to build/unit_c.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/unit_c
seed=${1:-1}
threads=4
failed=0

mkdir -p "$out"

# ----------------------------------------------------------------------------
# Unit benches, four-state and two-state
# ----------------------------------------------------------------------------
for bench in tb_dmp_sched tb_dmp_pktz; do
    list=$root/tb/unit/$bench.f
    mkdir -p "$out/$bench"

    poppy sim -F "$list" --top "$bench" --seed "$seed" --threads 1 > "$out/$bench/poppy.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || ! grep -q "$bench: PASS" "$out/$bench/poppy.log"; then
        echo "FAIL $bench poppy (see $out/$bench/poppy.log)"
        failed=1
    else
        echo "PASS $bench poppy"
    fi

    verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style \
        -F "$list" --top-module "$bench" -Mdir "$out/$bench/verilator" > "$out/$bench/verilator_build.log" 2>&1 &&
    "$out/$bench/verilator/V$bench" +verilator+seed+"$seed" > "$out/$bench/verilator.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || ! grep -q "$bench: PASS" "$out/$bench/verilator.log"; then
        echo "FAIL $bench verilator (see $out/$bench)"
        failed=1
    else
        echo "PASS $bench verilator"
    fi
done

# ----------------------------------------------------------------------------
# Top elaboration
# ----------------------------------------------------------------------------
models=$root/tb/models
top_sources="$root/rtl/*.v $models/*.v"

# Warnings are listed, errors fail
# shellcheck disable=SC2086
verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-TIMESCALEMOD \
    --top-module dmp_top $top_sources > "$out/top_lint.log" 2>&1
warnings=$(grep -c '^%Warning' "$out/top_lint.log")
if grep -q '^%Error' "$out/top_lint.log"; then
    echo "FAIL dmp_top lint (see $out/top_lint.log)"
    failed=1
else
    echo "PASS dmp_top lint, $warnings warnings"
fi

# shellcheck disable=SC2086
poppy elab --top dmp_top -W all $top_sources > "$out/top_elab.log" 2>&1
if [ $? -ne 0 ] || [ -s "$out/top_elab.log" ]; then
    echo "FAIL dmp_top simulator elaboration (see $out/top_elab.log)"
    failed=1
else
    echo "PASS dmp_top simulator elaboration"
fi

ours=""
for model in "$models"/*.v; do
    ours="$ours --ours $model"
done

# shellcheck disable=SC2086
gatesyn lint --top dmp_top --rules chip $ours "$root"/rtl/*.v > "$out/top_synth_lint.log" 2>&1
if [ $? -ne 0 ]; then
    echo "FAIL dmp_top synthesis lint (see $out/top_synth_lint.log)"
    failed=1
else
    echo "PASS dmp_top synthesis lint"
fi

exit $failed
