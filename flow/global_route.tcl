# -----------------------------------------------------------------------------
# global_route.tcl
# Global routing, antenna repair and fill
# -----------------------------------------------------------------------------

source flow/open.tcl
read_db $build_dir/4_4_shift_repair.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# ---- Layers ----
# Metal1 holds the cell rails and pins, so signals route on Metal2 to Metal5. Metal2 and
# Metal3 carry most pin access and get the larger reductions. With 0.65 and 0.5 there the
# repaired block did not converge in 90 extra iterations.
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ---- Routing ----
# The route is kept with any overflow that is left, so that its map can be read and detailed
# routing can still try; the overflow is printed in the congestion report. On the repaired r07
# netlist 30 extra iterations did not clear it, and each round then took 30 minutes.
global_route -congestion_iterations $congestion_passes -congestion_report_file $build_dir/reports/5_1_congestion.rpt \
    -allow_congestion -verbose

# ---- Antennas ----
# Each repair pass reroutes globally with the same congestion loop, which on the repaired
# r07 netlist ran on past 10 minutes, so the pass count is a setting and 0 leaves the
# antennas to the checks after detailed routing.
if {$antenna_passes > 0} {
    repair_antennas -ratio_margin 30 -iterations $antenna_passes
    check_placement -verbose
}

# ---- Fill ----
# Filler cells go in after the antenna diodes and ahead of detailed routing, which then
# routes around them cleanly. The kit's decap cells break a Metal1 rule and are left out.
filler_placement $fill_cells
check_placement -verbose

write_db $build_dir/5_1_global_route.odb

# ---- Report ----
estimate_parasitics -global_routing
source flow/timing_table.tcl
write_timing_table $build_dir/reports/5_1_timing.rpt
