# -----------------------------------------------------------------------------
# bight_sync.interfaces.sdc
# Port budgets, crossings and derates shared by both modes
# -----------------------------------------------------------------------------

# ---- Derates ----
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---- Drivers and loads ----
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports ring_out_*]

# ---- North interface on clk_q_out ----
set north_inputs  [get_ports -filter "direction == input" fe_*]
set north_outputs [get_ports -filter "direction == output" fe_*]
set_input_delay  -clock clk_q_out -max 14.9 $north_inputs
set_input_delay  -clock clk_q_out -min 0.0  $north_inputs
set_output_delay -clock clk_q_out -max 13.2 $north_outputs
set_output_delay -clock clk_q_out -min 0.0  $north_outputs

# ---- South interface on clk_h_out ----
set south_inputs  [get_ports -filter "direction == input" fft_*]
set south_outputs [get_ports -filter "direction == output" {fft_* eq_*}]
set_input_delay  -clock clk_h_out -max 8.3 $south_inputs
set_input_delay  -clock clk_h_out -min 0.0 $south_inputs
set_output_delay -clock clk_h_out -max 7.4 $south_outputs
set_output_delay -clock clk_h_out -min 0.0 $south_outputs

# ---- Ring interface on clk_ring ----
source /opt/signoff/sdc.tcl
set ring_reference [at_mean_arrival clk_ring]
set ring_inputs    [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs   [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_reference -max 16.0 $ring_inputs
set_input_delay  {*}$ring_reference -min 0.0  $ring_inputs
set_output_delay {*}$ring_reference -max 16.0 $ring_outputs
set_output_delay {*}$ring_reference -min 0.0  $ring_outputs

# ---- Ring crossings ----
# clk_ring is asynchronous to the core clocks and meets them only at synchronizer first stages
# and at buses held still by a toggle handshake. Each direction is bounded to one functional
# root period in both modes, well inside the two synchronizer stages, and hold does not apply
# across the crossing.
set crossing_ns 8.2672
set core_clocks [get_clocks {clk_root clk_h clk_q}]
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks clk_ring] -to $core_clocks
set_false_path -hold -from [get_clocks clk_ring] -to $core_clocks
set_max_delay $crossing_ns -ignore_clock_latency -from $core_clocks -to [get_clocks clk_ring]
set_false_path -hold -from $core_clocks -to [get_clocks clk_ring]

# ---- Resets ----
# rst_n and ring_rst_n are asynchronous, and each domain releases through its own synchronizer.
# Assertion is bounded to one root period to every synchronizer and to the divider reset, and
# hold does not apply to an asynchronous pin.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_input_delay 0.0 -clock clk_root [get_ports rst_n]
set_input_delay 0.0 -clock clk_ring [get_ports ring_rst_n]
set_max_delay $crossing_ns -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ---- Scan ----
# Chain 7 runs on the ring tree and the others on the root, half and quarter trees, which
# shift mode clocks from clk_root. Each port gets 40% of its clock's period.
set root_reference [at_mean_arrival clk_root]
set root_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set root_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set root_scan_ns   [expr {0.4 * $root_period}]
set_input_delay  {*}$root_reference -max $root_scan_ns $root_scan_in
set_input_delay  {*}$root_reference -min 0.0           $root_scan_in
set_output_delay {*}$root_reference -max $root_scan_ns $root_scan_out
set_output_delay {*}$root_reference -min 0.0           $root_scan_out

set ring_scan_ns [expr {0.4 * $ring_period}]
set_input_delay  {*}$ring_reference -max $ring_scan_ns [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_reference -min 0.0           [get_ports {scan_in[7]}]
set_output_delay {*}$ring_reference -max $ring_scan_ns [get_ports {scan_out[7]}]
set_output_delay {*}$ring_reference -min 0.0           [get_ports {scan_out[7]}]
