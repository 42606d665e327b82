# -----------------------------------------------------------------------------
# floorplan.tcl
# Core outline at the frozen size, rows and tracks
# -----------------------------------------------------------------------------

source flow/open.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_verilog $build_dir/1_synth.v
link_design $top_module
read_sdc $func_sdc

# ---- ABC buffers ----
# ABC buffers for its own load model. They go before the area count, and repair_design
# buffers the placed nets again.
remove_buffers

# ---- Outline ----
initialize_floorplan -site $site -die_area $die_outline -core_area $core_outline

# ---- Tracks ----
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# ---- Report ----
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]

set report [open $build_dir/reports/2_1_floorplan.rpt w]
puts $report [format "%-18s %d" instances [llength [$block getInsts]]]
puts $report [format "%-18s %.0f um2" cell_area $cell_area]
puts $report [format "%-18s %.0f um2" macro_area $macro_area]
puts $report [format "%-18s %.2f x %.2f um" die [expr {[$die dx] / $units}] [expr {[$die dy] / $units}]]
puts $report [format "%-18s %.2f x %.2f um" core [expr {[$core dx] / $units}] [expr {[$core dy] / $units}]]
puts $report [format "%-18s %.2f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

write_db $build_dir/2_1_floorplan.odb
