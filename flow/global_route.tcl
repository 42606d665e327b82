# -----------------------------------------------------------------------------
# global_route.tcl
# Global routing, antenna repair and fill
# -----------------------------------------------------------------------------

source flow/open.tcl
read_db $build_dir/4_6_shift_repair.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/rc.tcl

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
# routing can still try; the overflow is printed in the congestion report.
global_route -congestion_iterations $congestion_passes -congestion_report_file $build_dir/reports/5_1_congestion.rpt \
    -allow_congestion -verbose

# ---- Electrical and setup repair on the global route ----
# Global-route parasitics read up to 1.7 ns worse than the placement estimate on paths that
# met after the tree, so setup is repaired once more here. Hold buffers are held through the
# setup repair, and the slow corner's own hold misses are repaired after it. They are free during the
# electrical repair, which must buffer the nets into them (RSZ-3006 otherwise).
# Electrical repair comes first on the routed wire lengths, with the margins of placement.
# The smallest buffer stays out, because the rebuffering built chains of 40 of them on one
# path when it was allowed here. Buffer removal stays off, because it stopped the incremental
# router with GRT-0228 (edge usage 65535) when it was allowed here.
set_dont_use $repair_dont_use
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_dont_touch [get_cells -quiet hold*]

# The repair can stop on one endpoint of a deep arithmetic cone. In run r25 it left
# mac/product_i[32] at -0.458 ns after 369 moves (run r24, from the same -0.906 ns, reached
# 0.003). A second call starts afresh from the repaired state and closed it with two buffers
# and one pin swap (trial t26).
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -skip_buffer_removal
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -skip_buffer_removal -skip_last_gasp
unset_dont_touch [get_cells -quiet hold*]

# ---- Rebuffer chains ----
# The repair's slack hides runs of rebuffer cells, so they are removed before legalization.
source flow/rebuffer_chains.tcl
remove_rebuffer_chains $rebuffer_run_limit
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $legal_displacement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt -allow_congestion -verbose

# ---- Antennas ----
# Diodes go in on the global route, and each pass reroutes the nets it changed. A pass
# count of 0 leaves the antennas to the checks after detailed routing.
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
