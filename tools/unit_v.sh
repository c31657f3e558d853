#!/bin/sh
# ============================================================================
# unit_v.sh
# Unit vector testbenches in Verilator and poppy
# ============================================================================
# Run from the repository root: tools/unit_v.sh [mmse eq llr mf est]

set -u

root=$(pwd)
out=${UNIT_V_OUT:-$root/build/unit_v}
threads=${UNIT_V_THREADS:-4}
seed=${UNIT_V_SEED:-1}
units=${*:-mmse eq llr mf est}
failures=0

mkdir -p "$out"

# ----------------------------------------------------------------------------
# One testbench in each simulator
# ----------------------------------------------------------------------------
run_verilator() {
    name=$1
    unit=$2
    shift 2
    dir=$out/verilator_$name
    rm -rf "$dir"
    mkdir -p "$dir"
    if ! verilator --binary --timing -j "$threads" -Wno-fatal --timescale 1ns/1ps \
            --x-assign unique --x-initial unique \
            -y "$root/rtl" -y "$root/tb/models" --top-module "tb_vec_$unit" "$@" \
            --Mdir "$dir" -o sim "$root/tb/unit/tb_vec_$unit.sv" > "$dir/build.log" 2>&1; then
        echo "verilator $name: build failed, see $dir/build.log"
        failures=$((failures + 1))
        return
    fi
    "$dir/sim" +verilator+seed+"$seed" +verilator+rand+reset+2 +vectors="$root/tests/cases/unit/$unit" > "$dir/run.log" 2>&1
    report verilator "$name" "$dir/run.log"
}

run_poppy() {
    name=$1
    unit=$2
    shift 2
    dir=$out/poppy_$name
    rm -rf "$dir"
    mkdir -p "$dir"
    (cd "$dir" && poppy sim --timescale 1ns/1ps --threads "$threads" --seed "$seed" \
        -y "$root/rtl" -y "$root/tb/models" +libext+.v --top "tb_vec_$unit" "$@" \
        "$root/tb/unit/tb_vec_$unit.sv" +vectors="$root/tests/cases/unit/$unit") > "$dir/run.log" 2>&1
    report poppy "$name" "$dir/run.log"
}

report() {
    if grep -q ": PASS," "$3"; then
        echo "$1 $2: $(grep ': PASS,' "$3" | sed 's/.*: PASS/PASS/')"
        grep "^tb_vec_.* cycles" "$3" | sed 's/^/    /'
    else
        echo "$1 $2: FAIL, see $3"
        grep -m 4 "FAIL\|rror" "$3" | sed 's/^/    /'
        failures=$((failures + 1))
    fi
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
for unit in $units; do
    if [ "$unit" = mf ]; then
        for lanes in 1 2 3; do
            run_verilator "mf_lanes$lanes" mf -GMF_LANES=$lanes
            run_poppy "mf_lanes$lanes" mf -GMF_LANES=$lanes
            run_poppy "mf_lanes${lanes}_gaps" mf -GMF_LANES=$lanes +inner_gaps
        done
    else
        run_verilator "$unit" "$unit"
        run_poppy "$unit" "$unit"
    fi
done

echo "unit vectors: $failures failing runs"
[ "$failures" -eq 0 ]
