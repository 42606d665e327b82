#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_scan_shift.sh
# Scan shift through every chain of a netlist
# -----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
name=scan_shift

fail() {
    echo "FAIL $name: $1"
    exit 1
}

# ---- Inputs ----
[ $# -eq 2 ] || fail "usage: tests/run_scan_shift.sh NETLIST CHAIN_REPORT"
netlist=$(realpath -e "$1" 2> /dev/null) || fail "no netlist $1"
report=$(realpath -e "$2" 2> /dev/null) || fail "no chain report $2"
cell_lib=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
[ -e "$cell_lib" ] || fail "no cell Liberty $cell_lib"
for tool in yosys iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done

work=$root/build/checks/$name
mkdir -p "$work"
rm -f "$work"/*

# ---- Chain lengths ----
# One row per chain under the header: chain, tree, flops, first, last.
lengths=$(awk '
    $1 == "chain" && $3 == "flops" { header = 1; next }
    header && NF == 5 && $1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ { print $1, $2, $3 }
    END { if (!header) exit 1 }
' "$report") || fail "$(basename "$report") has no chain table"
plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
    row=$(printf '%s\n' "$lengths" | awk -v chain=$chain '$1 == chain')
    [ "$(printf '%s\n' "$row" | grep -c .)" -eq 1 ] || fail "$(basename "$report") must list chain $chain once"
    flops=${row##* }
    [ "$flops" -gt 0 ] || fail "chain $chain has no flops in $(basename "$report")"
    plusargs+=(+length$chain=$flops)
done
[ "$(printf '%s\n' "$lengths" | grep -c .)" -eq 8 ] || fail "$(basename "$report") lists more than chains 0 to 7"

# Every scan flop must sit on one of the chains.
on_chains=$(printf '%s\n' "$lengths" | awk '{ sum += $3 } END { print sum }')
scan_flops=$(grep -c '\.SCD(' "$netlist")
echo "flops: $scan_flops scan flops in $(basename "$netlist"), $on_chains on chains"
[ "$scan_flops" -eq "$on_chains" ] || fail "$(basename "$report") places $on_chains of $scan_flops scan flops on chains"

# ---- Cell models ----
# Liberty gives functional models of the plain cells. The scan flops and the
# clock gate come from scan_cells.v, and each SRAM macro becomes a stub with
# its outputs at 0.
macros=$(grep -oE '^[[:space:]]*RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u | xargs)
sram_reads=""
for macro in $macros; do
    sram_lib=$sram_lib_dir/${macro}_typ_1p20V_25C.lib
    [ -e "$sram_lib" ] || fail "no Liberty for macro $macro"
    sram_reads+="read_liberty -lib $sram_lib; "
done

TMPDIR=/tmp yosys -q -l "$work/models.log" -p "
    read_liberty -ignore_miss_func $cell_lib
    delete sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    $sram_reads
    setattr -mod -unset blackbox =RM_IHPSG13_*
    setundef -undriven -zero =RM_IHPSG13_*
    write_verilog -noattr $work/kit_models.v
" > /dev/null 2>&1 || fail "model generation failed, see build/checks/$name/models.log"

# ---- Build ----
iverilog -g2012 -o "$work/$name.vvp" -s scan_shift_tb \
    "$root/tests/checks/scan_shift_tb.v" \
    "$root/tests/checks/scan_cells.v" \
    "$work/kit_models.v" \
    "$netlist" > "$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
    head -n 20 "$work/compile.log"
    fail "Icarus build failed, see build/checks/$name/compile.log"
fi

# ---- Shift ----
timeout 900 vvp -n "$work/$name.vvp" "${plusargs[@]}" > "$work/simulation.log" 2>&1
status=$?
grep -E "^(shift|chain)" "$work/simulation.log"
if [ $status -ne 0 ]; then
    tail -n 5 "$work/simulation.log"
    fail "simulation ended with status $status"
fi
result=$(grep "^RESULT" "$work/simulation.log" | tail -n 1)
[ -n "$result" ] || fail "no result line in build/checks/$name/simulation.log"
[ "$result" = "RESULT PASS" ] || fail "${result#RESULT FAIL }"

echo "PASS $name: 8 chains flushed, lengths as in $(basename "$report")"
