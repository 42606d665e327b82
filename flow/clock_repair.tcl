# -----------------------------------------------------------------------------
# clock_repair.tcl
# Electrical repair at both corners and setup repair
# -----------------------------------------------------------------------------

set timing_corners {slow fast}
source flow/open.tcl
read_db $build_dir/4_3_clock_balance.odb
set_dont_use $repair_dont_use
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/rc.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
estimate_parasitics -placement

# ---- Electrical repair ----
repair_design -slew_margin $tree_slew_margin -cap_margin $repair_cap_margin

# ---- Setup repair ----
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -skip_last_gasp

# ---- Rebuffer chains ----
source flow/rebuffer_chains.tcl
remove_rebuffer_chains $rebuffer_run_limit

# ---- Legalization ----
detailed_placement -max_displacement $legal_displacement
check_placement -verbose
global_connect

report_design_area
write_db $build_dir/4_4_clock_repair.odb

# The global route stage writes the full table.
report_worst_slack -max
report_worst_slack -min
