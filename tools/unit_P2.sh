#!/bin/sh
# ============================================================================
# unit_P2.sh
# Partition unit test in poppy and Verilator
# ============================================================================
# MF_LANES, CARRIER_PRB, SEED and BUILD may be set in the environment. UNIT_LIBRARY names
# one more folder of stand-in modules, searched after rtl/.

set -e
cd "$(dirname "$0")/.."

lanes=${MF_LANES:-2}
carrier=${CARRIER_PRB:-273}
seed=${SEED:-1}
out=${BUILD:-build}/unit_p2/lanes${lanes}_prb$carrier
mkdir -p "$out"

library="-y rtl -y tb/models"
if [ -n "$UNIT_LIBRARY" ]; then
    library="$library -y $UNIT_LIBRARY"
fi

# report LOG
report() {
    grep -E '^(RESULT|PASS|FAIL)' "$1"
    grep -q '^PASS' "$1"
}

# ----------------------------------------------------------------------------
# Four-state run
# ----------------------------------------------------------------------------
poppy sim tb/unit/tb_dmp_part.sv $library +libext+.v --top tb_dmp_part \
    -G MF_LANES="$lanes" -G CARRIER_PRB="$carrier" --seed "$seed" --threads 1 > "$out/poppy.log" 2>&1 || {
    tail -20 "$out/poppy.log"
    exit 1
}
report "$out/poppy.log"

# ----------------------------------------------------------------------------
# Random two-state start of the partition
# ----------------------------------------------------------------------------
poppy sim tb/unit/tb_dmp_part.sv $library +libext+.v --top tb_dmp_part \
    -G MF_LANES="$lanes" -G CARRIER_PRB="$carrier" --seed "$seed" --threads 1 \
    --two-state=random:"$seed" --two-state-module dmp_part > "$out/poppy_random.log" 2>&1 || {
    tail -20 "$out/poppy_random.log"
    exit 1
}
report "$out/poppy_random.log"

# ----------------------------------------------------------------------------
# Verilator run
# ----------------------------------------------------------------------------
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_dmp_part -GMF_LANES="$lanes" -GCARRIER_PRB="$carrier" $library +libext+.v \
    -Mdir "$out/verilator" -o tb_dmp_part tb/unit/tb_dmp_part.sv > "$out/verilator_build.log" 2>&1 || {
    tail -20 "$out/verilator_build.log"
    exit 1
}
"$out/verilator/tb_dmp_part" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$out/verilator.log" 2>&1 || {
    tail -20 "$out/verilator.log"
    exit 1
}
report "$out/verilator.log"
