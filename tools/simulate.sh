#!/bin/sh
# ============================================================================
# simulate.sh
# Four-state simulation of one testbench for the checks
# ============================================================================
# Usage: tools/simulate.sh FOLDER TOP FILE_LIST [+PLUSARG ...]

folder=$1
top=$2
list=$3
shift 3

mkdir -p "$folder" || exit 1
list=$(cd "$(dirname "$list")" && pwd)/$(basename "$list")

# Specify blocks are left out, so gate netlists run with the zero-delay cell
# models and the clock-to-output delay that those models give.
cd "$folder" && exec poppy sim --threads "${THREADS:-4}" --seed "${SEED:-1}" --timescale 1ns/1ps \
    -nospecify -f "$list" --top "$top" "$@"
