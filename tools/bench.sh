#!/bin/sh
# ============================================================================
# bench.sh
# Builds and runs the top-level testbench runs
# ============================================================================

set -eu

# Verilator builds two-state, as the sign-off bench check runs it. The
# four-state simulator makes the bench's X checks on the outputs count.
simulator=${1:-verilator}
filter=${2:-}
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/bench/$simulator
period=0.889
cd "$root"

mkdir -p "$build/logs"
files="tb/dmp_top_tb.sv $(ls rtl/*.v tb/models/*.v | tr '\n' ' ')"

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
if [ "$simulator" = verilator ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module dmp_top_tb -Mdir "$build/obj" -o dmp_top_tb -j 4 $files \
    > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
elif [ "$simulator" != poppy ]; then
  echo "unknown simulator $simulator" >&2
  exit 2
fi

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
failed=0
total=0
while read -r line; do
  [ -n "$line" ] || continue
  case "$line" in *"$filter"*) ;; *) continue ;; esac
  name=$(echo "$line" | sed 's/+verilator+[^ ]*//g; s/+//g; s/ *$//; s/ /,/g')
  log=$build/logs/$name.log
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$build/obj/dmp_top_tb" $line +period_ns=$period > "$log" 2>&1 || true
  else
    plain=$(echo "$line" | sed 's/+verilator+[^ ]*//g')
    poppy sim --threads 4 --top dmp_top_tb --timescale 1ns/1ps $files $plain +period_ns=$period \
      > "$log" 2>&1 || true
  fi
  end=$(date +%s.%N)
  seconds=$(echo "$start $end" | awk '{ printf "%.1f", $2 - $1 }')
  total=$(echo "$total $seconds" | awk '{ printf "%.1f", $1 + $2 }')
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  [ "$verdict" = "BENCH PASS" ] || { verdict="BENCH FAIL"; failed=$((failed + 1)); }
  figure=$(grep '^FIGURE' "$log" | tr '\n' ' ' || true)
  printf '%-32s %6s s  %s  %s\n' "$name" "$seconds" "$verdict" "$figure"
done < tb/runs.txt

echo "total $total s, $failed failed"
[ "$failed" -eq 0 ]
