#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_abstract.sh
# Abstract interface slacks against the flat block
# -----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
name=abstract

fail() {
    echo "FAIL $name: $1"
    exit 1
}

# ---- Inputs ----
[ $# -eq 2 ] || fail "usage: tests/run_abstract.sh BUILD_DIR slow|fast|layout"
build=$(realpath -e "$1" 2> /dev/null) || fail "no build folder $1"
corner=$2
work=${CHECK_DIR:-$root/build/checks}/$name/$corner
mkdir -p "$work"
rm -f "$work"/*
cd "$root"

# ---- LEF against GDS ----
# The comparison must first reject the abstract with clk_root moved, so that a pass below
# cannot come from a comparison that reads nothing.
if [ "$corner" = layout ]; then
    for file in views/bight_sync.lef views/bight_sync.gds; do
        [ -e "$build/$file" ] || fail "no $file in the build folder"
    done
    python=${PYTHON_EXE:-python3}
    sed -f tests/cases/abstract/moved_pin.sed "$build/views/bight_sync.lef" > "$work/moved_pin.lef"
    cmp -s "$build/views/bight_sync.lef" "$work/moved_pin.lef" && fail "moved_pin.sed found no clk_root rectangle to move"
    timeout 900 $python tests/abstract/compare_lef_gds.py "$work/moved_pin.lef" "$build/views/bight_sync.gds" bight_sync \
        > "$work/moved_pin.txt" 2>&1 && fail "the comparison passed the abstract with clk_root moved"
    grep -q "^MISS pin clk_root:" "$work/moved_pin.txt" || fail "the comparison did not name the moved clk_root, see $work/moved_pin.txt"
    timeout 900 $python tests/abstract/compare_lef_gds.py "$build/views/bight_sync.lef" "$build/views/bight_sync.gds" bight_sync \
        > "$work/lef_gds.txt" 2>&1
    status=$?
    tail -n 25 "$work/lef_gds.txt"
    [ $status -eq 0 ] || fail "the LEF differs from the GDS, see $work/lef_gds.txt"
    echo "PASS $name layout: LEF pins, outline and obstructions match the GDS"
    exit 0
fi

# The flat side reads the extraction at sign-off's RC of the corner, as the model does.
case $corner in
    slow) spef=6_final_max_rc.spef ;;
    fast) spef=6_final_min_rc.spef ;;
    *) fail "unknown part $corner" ;;
esac
for file in 6_final.odb $spef views/bight_sync.lef views/bight_sync_$corner.lib; do
    [ -e "$build/$file" ] || fail "no $file in the build folder"
done

# ---- Slacks ----
for side in flat abstract; do
    SIDE=$side CORNER=$corner OUT=$work/$side.txt ODB=$build/6_final.odb SPEF=$build/$spef \
        LEF=$build/views/bight_sync.lef LIBERTY=$build/views/bight_sync_$corner.lib \
        timeout 1800 openroad -no_init -no_splash -exit tests/abstract/interface_slacks.tcl \
        > "$work/$side.log" 2>&1 || fail "$side timing failed, see $work/$side.log"
    [ -s "$work/$side.txt" ] || fail "$side timing wrote no slacks"
done

# ---- Comparison ----
# The chip derates each output arc as one delay, while sign-off derates the clock and data
# paths inside the block apart and credits their common path. Up to 0.25 ns of difference per
# port is accepted for that (0.21 ns on output hold at the slow corner of build pass7).
tolerance=0.25
join <(sort "$work/flat.txt") <(sort "$work/abstract.txt") | awk -v tolerance=$tolerance '
    NF != 7 || $3 !~ /^-?[0-9.]+$/ || $4 !~ /^-?[0-9.]+$/ || $6 !~ /^-?[0-9.]+$/ || $7 !~ /^-?[0-9.]+$/ {
        print "MISS " $1 ": unparsed or unconstrained slack"; misses++; next
    }
    {
        ports++
        for (check = 0; check < 2; check++) {
            difference = $(6 + check) - $(3 + check)
            size = difference < 0 ? -difference : difference
            if (size > worst[check]) { worst[check] = size; worst_port[check] = $1 }
            if (size > tolerance) {
                printf "MISS %-16s %s flat %8.3f abstract %8.3f\n", $1, check ? "hold " : "setup", $(3 + check), $(6 + check)
                misses++
            }
        }
    }
    END {
        printf "ports %d, worst setup difference %.3f ns (%s), worst hold difference %.3f ns (%s)\n", ports, worst[0], worst_port[0], worst[1], worst_port[1]
        exit misses > 0
    }' | tee "$work/comparison.txt" | tail -n 25
[ ${PIPESTATUS[0]} -eq 0 ] || true
grep -q "^MISS" "$work/comparison.txt" && fail "$(grep -c '^MISS' "$work/comparison.txt") port checks differ by more than $tolerance ns at the $corner corner"
[ "$(wc -l < "$work/flat.txt")" -eq "$(grep -c . "$work/abstract.txt")" ] || fail "the flat and abstract port lists differ"
echo "PASS $name $corner: interface slacks within $tolerance ns of the flat block"
