#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# compile_rtl.sh
# Icarus build of the RTL top with a bench
# -----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
bench=$1
output=$2
shift 2
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# ---- Module search ----
# Files are named after their modules, so Icarus loads only what the top
# instantiates. Packages are not found that way and are listed first. A folder
# in RTL_OVERRIDE is searched ahead of rtl/ (stand-in top, faulty copies).
search=()
packages=()
if [ -n "${RTL_OVERRIDE:-}" ]; then
    search+=(-y "$RTL_OVERRIDE")
    for package in "$RTL_OVERRIDE"/*_pkg.sv; do
        [ -e "$package" ] && packages+=("$package")
    done
fi
search+=(-y "$root/rtl")
for package in "$root"/rtl/*_pkg.sv; do
    [ -e "$package" ] || continue
    [ -n "${RTL_OVERRIDE:-}" ] && [ -e "$RTL_OVERRIDE/$(basename "$package")" ] && continue
    packages+=("$package")
done

# ---- Kit models ----
# FUNCTIONAL selects the SRAM model without timing checks. The core model's
# file is not named after its module, so it is given as a library file.
iverilog -g2012 -DFUNCTIONAL "$@" -o "$output" \
    "$bench" \
    "${packages[@]}" \
    "${search[@]}" \
    -y "$kit/sg13g2_sram/verilog" \
    -Y .sv -Y .v \
    -l "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -l "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -l "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
