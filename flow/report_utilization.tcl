# -----------------------------------------------------------------------------
# report_utilization.tcl
# Utilization at the floorplan and of one database
# -----------------------------------------------------------------------------

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

proc input_value {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {item detail} {
    puts [format "FAIL  %-14s %s" $item $detail]
    if {[info exists ::report]} {
        puts $::report [format "FAIL  %-14s %s" $item $detail]
        close $::report
    }
    exit 1
}

# ---- Inputs ----
set floorplan_odb [input_value FLOORPLAN_ODB $build_dir/2_1_floorplan.odb]
set odb           [input_value ODB $build_dir/3_3_place.odb]
set out           [input_value OUT $build_dir/reports/utilization.rpt]
set target_pct    [input_value UTILIZATION_PCT $utilization_pct]
set band_pct      [input_value UTILIZATION_BAND_PCT 1.0]

file mkdir [file dirname $out]
set report [open $out w]
foreach file [list $floorplan_odb $odb] {
    if {![file readable $file]} {
        fail input "$file is missing"
    }
}
if {![string is double -strict $target_pct] || ![string is double -strict $band_pct]} {
    fail input "target $target_pct% and band $band_pct% must be numbers"
}

# ---- Area count ----
# Every instance counts, as initialize_floorplan -utilization counts it, except filler cells,
# which occupy the free rows once routing is done.
proc area_count {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        fail input "$file holds no design"
    }
    set block [$chip getBlock]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set cells  0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    if {$core_area <= 0.0 || $cells <= 0.0} {
        fail input "$file has no core area or no standard cells"
    }
    odb::dbDatabase_destroy $db
    return [list $cells $macros $core_area [expr {100.0 * ($cells + $macros) / $core_area}]]
}

set rows {}
foreach {stage file} [list floorplan $floorplan_odb database $odb] {
    lappend rows [list $stage [file tail $file] {*}[area_count $file]]
}

# ---- Table ----
set low  [expr {$target_pct - $band_pct}]
set high [expr {$target_pct + $band_pct}]
set lines [list [format "%-10s %-22s %12s %12s %12s %9s" stage database cells_um2 macros_um2 core_um2 util_pct]]
foreach row $rows {
    lassign $row stage name cells macros core_area utilization
    lappend lines [format "%-10s %-22s %12.0f %12.0f %12.0f %9.2f" $stage $name $cells $macros $core_area $utilization]
}
set floorplan_pct [lindex $rows 0 5]
set inside [expr {$floorplan_pct >= $low && $floorplan_pct <= $high}]
lappend lines ""
lappend lines [format "%-4s  %-14s %.2f%% at the floorplan, allowed %g to %g%%" \
    [expr {$inside ? "pass" : "FAIL"}] utilization $floorplan_pct $low $high]

foreach line $lines {
    puts $line
    puts $report $line
}
close $report
exit [expr {$inside ? 0 : 1}]
