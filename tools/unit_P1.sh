#!/bin/sh
# ============================================================================
# unit_P1.sh
# Matched-filter unit tests in both simulators
# ============================================================================
# Usage: tools/unit_P1.sh [build folder], with SEED in the environment.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/unit_p1}
seed=${SEED:-1}

sources="rtl/dmp_mf.v rtl/dmp_mf_lane.v rtl/dmp_cmul.v rtl/dmp_booth_enc.v
         rtl/dmp_booth_pp.v rtl/dmp_csa42.v rtl/dmp_csa_tree.v rtl/dmp_icg.v
         tb/models/ICGx2_ASAP7_75t_R.v tb/unit/tb_dmp_mf.sv"

cd "$root" || exit 1
mkdir -p "$build"
status=0

report() {
    if [ "$2" -eq 0 ] && grep -q '^PASS' "$3"; then
        echo "$1: PASS ($(grep '^MF_LANES' "$3"))"
    else
        echo "$1: FAIL, see $3"
        status=1
    fi
}

for lanes in 1 2 3; do
    log=$build/poppy_$lanes.log
    poppy sim $sources --top tb_dmp_mf -G MF_LANES=$lanes --seed "$seed" > "$log" 2>&1
    report "MF_LANES=$lanes poppy, four states" $? "$log"

    log=$build/poppy_random_$lanes.log
    poppy sim $sources --top tb_dmp_mf -G MF_LANES=$lanes --seed "$seed" \
        --two-state=random:"$seed" --two-state-module dmp_mf > "$log" 2>&1
    report "MF_LANES=$lanes poppy, random start" $? "$log"

    log=$build/verilator_$lanes.log
    verilator --binary --timing -j 4 -Wno-fatal -GMF_LANES=$lanes --top-module tb_dmp_mf \
        --x-assign unique --x-initial unique -Mdir "$build/verilator_$lanes" -o sim $sources > "$log" 2>&1 &&
        "$build/verilator_$lanes/sim" +verilator+seed+"$seed" +verilator+rand+reset+2 >> "$log" 2>&1
    report "MF_LANES=$lanes verilator" $? "$log"
done

exit $status
