#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_reset_clocks.sh
# Divided clock release check on the RTL or a netlist
# -----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
name=reset_clocks

fail() {
    echo "FAIL $name: $1"
    exit 1
}

# ---- Inputs ----
# No argument runs the RTL. A netlist runs with the kit's cell models, and an SDF file
# annotates them with the delays of one corner.
[ $# -le 2 ] || fail "usage: tests/run_reset_clocks.sh [NETLIST [SDF]]"
netlist=""
sdf=""
case_name=rtl
if [ $# -ge 1 ]; then
    netlist=$(realpath -e "$1" 2> /dev/null) || fail "no netlist $1"
    case_name=netlist
fi
if [ $# -eq 2 ]; then
    sdf=$(realpath -e "$2" 2> /dev/null) || fail "no SDF $2"
    case_name=$(basename "$sdf" .sdf)
fi
work=${CHECK_DIR:-$root/build/checks}/$name/$case_name
mkdir -p "$work"
rm -f "$work"/*
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# ---- Build ----
if [ -z "$netlist" ]; then
    "$root/tests/checks/compile_rtl.sh" "$root/tests/checks/reset_clocks_tb.v" "$work/$name.vvp" \
        -s reset_clocks_tb > "$work/compile.log" 2>&1
    status=$?
else
    # Icarus rejects parts of the SDF that OpenSTA writes, so it reads a rewritten copy of
    # the SDF and of the netlist, and the rewrite lists every entry it leaves out. Icarus
    # looks up each entry's instance by a search through the whole flat top, which would
    # take hours for the full file, so only the fan-in cone of the two forwarded clock
    # ports is annotated. No delay outside that cone can move an edge on those ports.
    if [ -n "$sdf" ]; then
        python3 "$root/tests/checks/icarus_sdf.py" "$sdf" "$netlist" "$work/icarus.sdf" "$work/netlist.v" \
            clk_h_out clk_q_out \
            > "$work/sdf.log" 2>&1
        status=$?
        cat "$work/sdf.log"
        [ $status -eq 0 ] || fail "$(basename "$sdf") could not be rewritten for Icarus"
        given=$(sed -n -E 's/^sdf: ([0-9]+) (INTERCONNECT|IOPATH) entries given.*/\1/p' "$work/sdf.log" | paste -sd+)
        given=$((${given:-0}))
        [ "$given" -gt 0 ] || fail "no delay entries given to Icarus"
        netlist=$work/netlist.v
    fi

    # Forwarded edges may come up to 0.8 of a clk_root period after the edge, and rise and
    # fall delays may shorten a phase by up to 0.5 ns. The SDF of one corner carries equal
    # minimum and maximum delays and no typical one, so the maximum is chosen.
    defines=(-DEDGE_WINDOW=6.6 -DPULSE_SLACK=0.5)
    [ -n "$sdf" ] && defines+=("-DSDF_FILE=\"$work/icarus.sdf\"")
    iverilog -g2012 -gspecify -ginterconnect -Tmax -DFUNCTIONAL "${defines[@]}" -o "$work/$name.vvp" -s reset_clocks_tb \
        "$root/tests/checks/reset_clocks_tb.v" \
        "$netlist" \
        -y "$kit/sg13g2_sram/verilog" -Y .v \
        -l "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        -l "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
        -l "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" > "$work/compile.log" 2>&1
    status=$?
fi
if [ $status -ne 0 ]; then
    grep -v "ifnone with an edge-sensitive path" "$work/compile.log" | head -n 20
    fail "Icarus build failed, see $work/compile.log"
fi

# ---- Run ----
# Icarus reports every entry that it cannot annotate with the entry's line, and the run
# fails on any such report.
timeout 3600 vvp -n "$work/$name.vvp" > "$work/simulation.log" 2> "$work/simulation.err"
status=$?
if [ -n "$sdf" ]; then
    messages=$(cat "$work/simulation.log" "$work/simulation.err" | grep -v "^SDF INFO" | grep -c -E "SDF|VPI|ERROR|Error")
    rejected=$(cat "$work/simulation.log" "$work/simulation.err" | grep -o -E "SDF (ERROR|WARNING): [^:]+:[0-9]+:" | sort -u | wc -l)
    echo "sdf: $((given - rejected)) of $given entries annotated, $rejected rejected by Icarus"
    if [ "$messages" -gt 0 ]; then
        cat "$work/simulation.log" "$work/simulation.err" | grep -v "^SDF INFO" | grep -m 5 -E "SDF|VPI|ERROR|Error"
        fail "$(basename "$sdf") was not fully annotated ($messages messages)"
    fi
fi
grep -E "^(reset|pulses|delays|MISS)" "$work/simulation.log"
[ $status -eq 0 ] || fail "simulation ended with status $status"
result=$(grep "^RESULT" "$work/simulation.log" | tail -n 1)
[ "$result" = "RESULT PASS" ] || fail "${result:-no result line}"
releases=$(grep -c "^reset " "$work/simulation.log")
[ "$releases" -eq 17 ] || fail "$releases of 17 releases reported"

# ---- Generated clocks ----
# The bench checks the edges against {1 3 5} and {1 5 9}, so the SDC must define exactly
# those edges, without inversion.
sdc=$root/constraints/bight_sync.func.sdc
[ -e "$sdc" ] || fail "no $(basename "$sdc")"
joined=$(sed -e ':a' -e '/\\$/N' -e 's/\\\n/ /' -e 'ta' "$sdc" | grep -E '^[[:space:]]*create_generated_clock')
for clock in clk_h:"1 3 5" clk_q:"1 5 9"; do
    clock_name=${clock%%:*}
    edges=${clock#*:}
    line=$(printf '%s\n' "$joined" | grep -E -- "-name[[:space:]]+\{?$clock_name\}?([[:space:]]|$)" | head -n 1)
    [ -n "$line" ] || fail "$(basename "$sdc") defines no generated clock $clock_name"
    if printf '%s' "$line" | grep -q -- "-invert"; then
        fail "$clock_name is inverted in $(basename "$sdc")"
    fi
    found=$(printf '%s' "$line" | sed -n -E 's/.*-edges[[:space:]]*[{"]([0-9 ]+)[}"].*/\1/p' | xargs)
    [ "$found" = "$edges" ] || fail "$clock_name in $(basename "$sdc") has edges {$found}, expected {$edges}"
    echo "sdc: $clock_name edges {$found} from clk_root"
done

echo "PASS $name $case_name: clk_h_out and clk_q_out first rise together on root edge 3 in 17 releases, matching the SDC edges"
