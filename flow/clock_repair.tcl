# -----------------------------------------------------------------------------
# clock_repair.tcl
# Slew, hold and setup repair on the built trees
# -----------------------------------------------------------------------------

set timing_corners {slow fast}
source flow/open.tcl
read_db $build_dir/4_2_clock_tree.odb
set_dont_use $repair_dont_use
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
estimate_parasitics -placement

# ---- Electrical repair ----
repair_design

# ---- Timing repair ----
# Both corners are loaded, so hold is repaired against the fast corner while setup is held
# at the slow one. Hold repair may cost setup on paths that already fail.
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# ---- Legalization ----
detailed_placement -max_displacement $legal_displacement
check_placement -verbose
global_connect

report_design_area
write_db $build_dir/4_3_clock_repair.odb

# The timer crashes on path searches by group with both corners loaded, so only the worst
# slacks are printed here, and the global route stage writes the full table.
report_worst_slack -max
report_worst_slack -min
