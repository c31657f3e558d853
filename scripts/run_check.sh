#!/bin/sh
# ============================================================================
# run_check.sh
# A check run, judged by its verdict lines
# ============================================================================
# Usage: scripts/run_check.sh LOG NAME COMMAND [ARGUMENT ...]

log=$1
name=$2
shift 2

mkdir -p "$(dirname "$log")" || exit 1
"$@" > "$log" 2>&1
status=$?

grep -E '^(PASS|FAIL|NOTE) ' "$log"
if [ "$status" -eq 0 ] && grep -q '^PASS ' "$log" && ! grep -q '^FAIL ' "$log"; then
    exit 0
fi

# A run that ends early or prints no verdict fails as well
if ! grep -q '^FAIL ' "$log"; then
    echo "FAIL $name: cannot run (exit $status), see $log"
    tail -5 "$log"
fi
exit 1
