# -----------------------------------------------------------------------------
# repair_design.tcl
# Port buffers, tie cells, slew, load and fanout repair
# -----------------------------------------------------------------------------

set timing_corners {slow fast}
source flow/open.tcl
read_db $build_dir/3_1_global_place.odb

# The smallest buffer made repair build long fan-out chains of about 1 ns a stage, so repair
# starts from the next size up.
set_dont_use $repair_dont_use
read_sdc $func_sdc
source flow/rc.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
estimate_parasitics -placement

# ---- Port buffers ----
# They go in after global placement, which crashed in its timing-driven rebuffering with the
# mode pin buffers in place. buffer_ports leaves out inputs under case analysis, so the mode
# pins get theirs by hand.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ---- Tie cells ----
# One tie cell a load, beside it, in place of the single cell synthesis left.
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# ---- Electrical repair ----
# Both corners are loaded, because the SRAM outputs' capacitance limit binds at the fast
# corner (64 fF). The margins leave room for the clock tree, hold buffers and routed wires,
# which took write_data of the frame buffer packer to 377 fF against 300 fF (run r09).
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_connect

report_design_area
write_db $build_dir/3_2_repair_design.odb
