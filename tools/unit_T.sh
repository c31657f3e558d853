#!/bin/sh
# ============================================================================
# unit_T.sh
# Unit tests of dmp_psum, dmp_mmse, dmp_eq and dmp_llr
# ============================================================================
# Usage: tools/unit_T.sh [BUILD_FOLDER] [SEED]

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/unit_t}
seed=${2:-1}
threads=${THREADS:-4}

mkdir -p "$out/verilator"
out=$(cd "$out" && pwd -P)

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
python3 "$root/tb/unit/t_vectors.py" "$out/vectors" "$seed" || exit 1

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
gate="$root/rtl/dmp_icg.v $root/tb/models/ICGx2_ASAP7_75t_R.v"
rtl_psum="$root/rtl/dmp_psum.v"
rtl_mmse="$root/rtl/dmp_mmse.v $root/rtl/dmp_mmse_mul.v $root/rtl/dmp_normalize.v $root/rtl/dmp_recip.v"
rtl_eq="$root/rtl/dmp_eq.v"
rtl_llr="$root/rtl/dmp_llr.v $root/rtl/dmp_llr_quant.v"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
passed=0
failed=0

# tally LOG STATUS: adds the log's closing counts, and one failure where the
# run failed without counting it
tally() {
    counts=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -1)
    if [ -z "$counts" ]; then
        counts="0 passed, 0 failed"
    fi
    echo "$1: $counts (exit $2)"
    passed=$((passed + ${counts%% *}))
    rest=${counts#*, }
    rest=${rest%% *}
    failed=$((failed + rest))
    if [ "$2" -ne 0 ] && [ "$rest" -eq 0 ]; then
        failed=$((failed + 1))
    fi
}

for unit in psum mmse eq llr; do
    eval "sources=\"\$rtl_$unit $gate\""
    bench="$root/tb/unit/tb_dmp_$unit.sv"

    poppy sim $bench $sources --top tb_dmp_$unit +vectors="$out/vectors" --seed "$seed" \
        > "$out/poppy_$unit.log" 2>&1
    tally "$out/poppy_$unit.log" $?

    verilator --binary --timing -Wno-fatal -Wno-lint -j "$threads" --top-module tb_dmp_$unit \
        -Mdir "$out/verilator/$unit" $bench $sources > "$out/verilator_$unit.build.log" 2>&1 \
        || { failed=$((failed + 1)); echo "verilator build of tb_dmp_$unit failed"; continue; }
    "$out/verilator/$unit/Vtb_dmp_$unit" +vectors="$out/vectors" +verilator+seed+"$seed" \
        > "$out/verilator_$unit.log" 2>&1
    tally "$out/verilator_$unit.log" $?
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
