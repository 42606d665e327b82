#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_workload.sh
# Workload activity of every net of a database
# -----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

fail() {
    echo "FAIL activity: $1"
    exit 1
}

# ---- Inputs ----
[ $# -eq 2 ] || fail "usage: flow/activity/run_workload.sh DATABASE WORK_DIR"
database=$(realpath -e "$1" 2> /dev/null) || fail "no database $1"
work=$(realpath -m "$2")
cell_lib=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# One build at a time: Verilator and four compilers take about 30 GB together.
threads=${ACTIVITY_THREADS:-4}
for tool in openroad yosys verilator make; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
mkdir -p "$work"
rm -rf "$work"/obj "$work"/*.log "$work"/*.v "$work"/*.txt

# ---- Netlist ----
ODB=$database NETLIST=$work/netlist.v openroad -no_init -no_splash -exit "$root/flow/activity/netlist.tcl" \
    > "$work/netlist.log" 2>&1 || fail "netlist not written, see $work/netlist.log"

# ---- Flat netlist ----
# Liberty gives the plain cells, and the scan flops and the clock gate come from the shift
# simulation's models. The netlist is flattened into one module with every net of the
# database kept by name, since Verilator took over 30 GB to build the same netlist with
# 110,000 cell instances. The SRAM macros stay as instances of the kit's models.
sram_libs=""
for macro in RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
    sram_libs+="read_liberty -lib ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib; "
done
yosys -q -l "$work/flatten.log" -p "
    read_liberty -ignore_miss_func $cell_lib
    delete sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_slgcp_1
    read_verilog $root/tests/checks/scan_cells.v
    $sram_libs
    read_verilog $work/netlist.v
    hierarchy -top bight_sync
    setattr -set keep 1 bight_sync/w:*
    proc
    flatten
    opt_clean
    write_verilog -noattr -norename $work/flat.v
" > /dev/null 2>&1 || fail "flattening failed, see $work/flatten.log"

# ---- Probes ----
# Verilator's own SAIF trace could not be used: with the bench traced, Verilator 5.046 stops
# with an internal error in its localization step, and with the bench left out it traces
# nothing below it. Every net gets a toggle and high-time counter in the netlist instead.
python3 "$root/flow/activity/probe.py" insert "$work/netlist.v" "$work/flat.v" "$work/probed.v" "$work/nets.txt" \
    || fail "probes not inserted"

# ---- Build ----
# FUNCTIONAL selects the SRAM models without timing checks. At the default -Os the C++ of
# the probed netlist took 19 minutes to build.
bench=()
for file in bight_sync_tb_pkg clock_monitor ring_agent bight_sync_tb; do
    bench+=("$root/tb/$file.sv")
done
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
    --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
    --cc --main --exe --build -j "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --Mdir "$work/obj" --prefix Vbench --top-module bight_sync_tb -o bench \
    -I"$root/tb" "${bench[@]}" "$work/probed.v" \
    "$sram_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$work/build.log" 2>&1 || fail "Verilator build failed, see $work/build.log"

# ---- Workload ----
cd "$root"
"$work/obj/bench" +verilator+seed+1 +test=workload +activity_counts="$work/counts.txt" > "$work/workload.log" 2>&1
status=$?
tail -n 3 "$work/workload.log"
[ $status -eq 0 ] || fail "workload run ended with status $status, see $work/workload.log"
grep -q "^BENCH PASS" "$work/workload.log" || fail "the workload run did not pass, see $work/workload.log"
[ -s "$work/counts.txt" ] || fail "no counts written"
python3 "$root/flow/activity/probe.py" activity "$work/nets.txt" "$work/counts.txt" "$work/activity.txt" \
    || fail "counts not turned into activities"
echo "PASS activity: $work/activity.txt"
