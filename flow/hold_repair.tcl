# -----------------------------------------------------------------------------
# hold_repair.tcl
# Hold repair at both corners
# -----------------------------------------------------------------------------

set timing_corners {fast}
source flow/open.tcl
read_db $build_dir/4_4_clock_repair.odb
set_dont_use $repair_dont_use
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/rc.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
estimate_parasitics -placement

# ---- Hold ----
# Functional hold is repaired at the fast corner alone, as sign-off times it. With both
# corners in one session the divided and forwarded clocks took latencies of the other
# corner, which made 2,499 endpoints miss where the fast corner alone has 260, and hold
# repair added 5,265 buffers (run r13). Setup at the slow corner is repaired again on the
# global route, where the slow corner's own hold misses are repaired too.
repair_timing -hold -hold_margin $hold_margin

# ---- Legalization ----
detailed_placement -max_displacement $legal_displacement
check_placement -verbose
global_connect

report_design_area
write_db $build_dir/4_5_hold_repair.odb

# The global route stage writes the full table.
report_worst_slack -max
report_worst_slack -min
