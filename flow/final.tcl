# -----------------------------------------------------------------------------
# final.tcl
# Final database, netlist, DEF and parasitics
# -----------------------------------------------------------------------------

source flow/open.tcl
read_db $build_dir/5_3_eco.odb
source $platform_dir/setRC.tcl

global_connect
check_placement -verbose

# ---- Views ----
# They are written ahead of extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# ---- Parasitics ----
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/6_final.spef

# Copies at sign-off's capacitance of the slow and fast corners serve their own reports, and
# the table is read at the slow one, so that it predicts the slow corner's verdict. Up to run
# r24 the copies scaled resistance with capacitance (finding K23).
write_corner_spef $build_dir/6_final.spef $build_dir/6_final_max_rc.spef $cap_scale_slow
write_corner_spef $build_dir/6_final.spef $build_dir/6_final_min_rc.spef $cap_scale_fast
read_spef $build_dir/6_final_max_rc.spef

# After the parasitics, so that the port budgets take sign-off's reference registers.
set ::clock_tree_built 1
read_sdc $func_sdc

# ---- Report ----
source flow/timing_table.tcl
write_timing_table $build_dir/reports/6_final_timing.rpt
report_design_area
