# -----------------------------------------------------------------------------
# shift_repair.tcl
# Hold repair of the scan shift paths
# -----------------------------------------------------------------------------

set timing_corners {fast}
source flow/open.tcl
read_db $build_dir/4_5_hold_repair.odb
set_dont_use $repair_dont_use
set ::clock_tree_built 1
read_sdc $shift_sdc
source flow/rc.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
estimate_parasitics -placement

# ---- Hold ----
# Functional hold was repaired in the stage before. The chains link flop outputs straight to
# the next scan input, so shift mode at the fast corner adds its own hold misses. Buffers on
# a scan input leave every functional path as it was.
repair_timing -hold -hold_margin $hold_margin

# ---- Legalization ----
detailed_placement -max_displacement $legal_displacement
check_placement -verbose
global_connect

report_design_area
write_db $build_dir/4_6_shift_repair.odb
report_worst_slack -max
report_worst_slack -min
