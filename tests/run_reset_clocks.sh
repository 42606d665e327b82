#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_reset_clocks.sh
# Divided clock release check on the RTL top
# -----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
name=reset_clocks
work=$root/build/checks/$name
mkdir -p "$work"
rm -f "$work"/*

fail() {
    echo "FAIL $name: $1"
    exit 1
}

# ---- Divider probe ----
# The bench watches the divider's synchronized reset, so it needs the name of
# the clock_generator instance in the top.
top_file=$root/rtl/bight_sync.sv
if [ -n "${RTL_OVERRIDE:-}" ] && [ -e "$RTL_OVERRIDE/bight_sync.sv" ]; then
    top_file=$RTL_OVERRIDE/bight_sync.sv
fi
[ -e "$top_file" ] || fail "no top bight_sync.sv"
instance=$(sed -n -E 's/^[[:space:]]*clock_generator[[:space:]]+([A-Za-z_][A-Za-z0-9_]*)[[:space:]]*\(.*/\1/p' "$top_file" | head -n 1)
[ -n "$instance" ] || fail "no clock_generator instance in $(basename "$top_file")"

# ---- Build and run ----
"$root/tests/checks/compile_rtl.sh" "$root/tests/checks/reset_clocks_tb.v" "$work/$name.vvp" \
    -s reset_clocks_tb -DDIVIDER_RUN="dut.$instance.divider_run" > "$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
    grep -v "ifnone with an edge-sensitive path" "$work/compile.log" | head -n 20
    fail "Icarus build failed, see build/checks/$name/compile.log"
fi

timeout 60 vvp -n "$work/$name.vvp" > "$work/simulation.log" 2>&1
status=$?
grep -E "^(reset|pulses|MISS)" "$work/simulation.log"
[ $status -eq 0 ] || fail "simulation ended with status $status"
result=$(grep "^RESULT" "$work/simulation.log" | tail -n 1)
[ "$result" = "RESULT PASS" ] || fail "${result:-no result line}"

# ---- Generated clocks ----
# The simulated release edge is edge 1 of both generated clocks. Their
# definitions must start on a rising clk_root edge without inversion.
sdc=$root/constraints/bight_sync.func.sdc
sdc_note="SDC not present"
if [ -e "$sdc" ]; then
    joined=$(sed -e ':a' -e '/\\$/N' -e 's/\\\n/ /' -e 'ta' "$sdc" | grep -E '^[[:space:]]*create_generated_clock')
    for clock in clk_h:2:"1 3 5" clk_q:4:"1 5 9"; do
        clock_name=${clock%%:*}
        divide=${clock#*:}
        divide=${divide%%:*}
        edges=${clock##*:}
        line=$(printf '%s\n' "$joined" | grep -E -- "-name[[:space:]]+\{?$clock_name\}?([[:space:]]|$)" | head -n 1)
        [ -n "$line" ] || fail "$(basename "$sdc") defines no generated clock $clock_name"
        if printf '%s' "$line" | grep -q -- "-invert"; then
            fail "$clock_name is inverted in $(basename "$sdc")"
        fi
        found=$(printf '%s' "$line" | sed -n -E 's/.*-edges[[:space:]]*[{"]([0-9 ]+)[}"].*/\1/p' | xargs)
        if [ -z "$found" ]; then
            found=$(printf '%s' "$line" | sed -n -E 's/.*-divide_by[[:space:]]+([0-9]+).*/\1/p')
            [ "$found" = "$divide" ] || fail "$clock_name in $(basename "$sdc") has neither -edges {$edges} nor -divide_by $divide"
            found="divide by $found"
        else
            [ "$found" = "$edges" ] || fail "$clock_name in $(basename "$sdc") has edges {$found}, expected {$edges}"
            found="edges {$found}"
        fi
        echo "sdc: $clock_name $found"
    done
    sdc_note="SDC generated clocks agree"
fi

edge=$(grep -E "^reset 0 " "$work/simulation.log" | sed -n -E 's/.*root edge ([0-9]+),.*/\1/p')
echo "PASS $name: divided clocks rise together on root edge $edge after 5 releases, $sdc_note"
