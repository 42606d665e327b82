# -----------------------------------------------------------------------------
# hold_repair.tcl
# Hold repair at both corners
# -----------------------------------------------------------------------------

set timing_corners {slow fast}
source flow/open.tcl
read_db $build_dir/4_4_clock_repair.odb
set_dont_use $repair_dont_use
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/rc.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
estimate_parasitics -placement

# ---- Hold ----
# Both corners are loaded, so that no hold buffer goes where it would break setup at the slow
# corner. Repaired at the fast corner alone, hold buffers took 1.8 ns from control paths
# that had met setup (run r09). The divided clocks then carry the slow corner's latency up
# to the divider at the fast corner too, which makes hold repair between the root and
# divided trees somewhat pessimistic.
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
