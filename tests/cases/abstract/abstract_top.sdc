# -----------------------------------------------------------------------------
# abstract_top.sdc
# Chip-level clocks and neighbor budgets around the abstract
# -----------------------------------------------------------------------------

# ---- clk_root ----
set root_period 8.2672
create_clock -name clk_root -period $root_period [get_ports clk_root]
set_clock_uncertainty -setup 0.2481 [get_clocks clk_root]
set_clock_uncertainty -hold  0.05   [get_clocks clk_root]

# ---- Forwarded clocks ----
# The chip defines the divided clocks on the block's output pins. The model's arc from
# clk_root to each pin gives their insertion delay.
create_generated_clock -name clk_h_out -source [get_ports clk_root] -edges {1 3 5} [get_pins u_sync/clk_h_out]
create_generated_clock -name clk_q_out -source [get_ports clk_root] -edges {1 5 9} [get_pins u_sync/clk_q_out]
set_clock_uncertainty -setup 0.4961 [get_clocks clk_h_out]
set_clock_uncertainty -hold  0.05   [get_clocks clk_h_out]
set_clock_uncertainty -setup 0.9921 [get_clocks clk_q_out]
set_clock_uncertainty -hold  0.05   [get_clocks clk_q_out]

# ---- clk_ring ----
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.2  [get_clocks clk_ring]
set_clock_uncertainty -hold  0.05 [get_clocks clk_ring]
set_propagated_clock [all_clocks]

# ---- Mode pins ----
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---- Derates, drivers and loads ----
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---- North neighbor on clk_q_out ----
set north_inputs  [get_ports -filter "direction == input" fe_*]
set north_outputs [get_ports -filter "direction == output" fe_*]
set_input_delay  -clock clk_q_out -max 14.9 $north_inputs
set_input_delay  -clock clk_q_out -min 0.0  $north_inputs
set_output_delay -clock clk_q_out -max 13.2 $north_outputs
set_output_delay -clock clk_q_out -min 0.0  $north_outputs

# ---- South neighbor on clk_h_out ----
set south_inputs  [get_ports -filter "direction == input" fft_*]
set south_outputs [get_ports -filter "direction == output" {fft_* eq_*}]
set_input_delay  -clock clk_h_out -max 8.3 $south_inputs
set_input_delay  -clock clk_h_out -min 0.0 $south_inputs
set_output_delay -clock clk_h_out -max 7.4 $south_outputs
set_output_delay -clock clk_h_out -min 0.0 $south_outputs
