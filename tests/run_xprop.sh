#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_xprop.sh
# Four-state reset check of the RTL top
# -----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
name=xprop
work=$root/build/checks/$name
mkdir -p "$work"
rm -f "$work"/*

fail() {
    echo "FAIL $name: $1"
    exit 1
}

# ---- Build and run ----
"$root/tests/checks/compile_rtl.sh" "$root/tests/checks/xprop_tb.v" "$work/$name.vvp" \
    -s xprop_tb > "$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
    grep -v "ifnone with an edge-sensitive path" "$work/compile.log" | head -n 20
    fail "Icarus build failed, see build/checks/$name/compile.log"
fi

timeout 60 vvp -n "$work/$name.vvp" > "$work/simulation.log" 2>&1
status=$?
grep -E "^(rst_n|ring_rst_n|data|checks|MISS)" "$work/simulation.log"
[ $status -eq 0 ] || fail "simulation ended with status $status"
result=$(grep "^RESULT" "$work/simulation.log" | tail -n 1)
[ "$result" = "RESULT PASS" ] || fail "${result:-no result line}"

echo "PASS $name: no control output unknown after minimum-length resets"
