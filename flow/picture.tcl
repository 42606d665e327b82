# -----------------------------------------------------------------------------
# picture.tcl
# Dump die, macros, cells and pins for the layout picture
# -----------------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
set stage     $::env(PICTURE_STAGE)
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $build_dir/reports/$stage.shapes w]

# ---- Outline ----
set die  [$block getDieArea]
set core [$block getCoreArea]
puts $out "die  [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
puts $out "core [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]"

# ---- Instances ----
# Macros as boxes, standard cells as centre points with their area.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $out "macro [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
    } elseif {![$master isFiller]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / double($dbu * $dbu)}]
        puts $out "cell $x $y $area"
    }
}

# ---- Pins ----
# Supply pins are straps across the core, so only signal pins are drawn.
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        puts $out "pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]"
    }
}
close $out
