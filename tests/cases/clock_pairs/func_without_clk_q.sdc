# -----------------------------------------------------------------------------
# func_without_clk_q.sdc
# Functional constraints with clk_q left out
# -----------------------------------------------------------------------------

# ---- clk_root ----
set root_period 8.2672
create_clock -name clk_root -period $root_period [get_ports clk_root]
set_clock_uncertainty -setup 0.2481 [get_clocks clk_root]
set_clock_uncertainty -hold  0.05   [get_clocks clk_root]

# Both are taken at the bypass mux outputs, where their trees begin. The down-counter leaves
# reset from 00, so both rise on clk_root edge 1.
set half_mux_out    [get_pins clocks/half_mux/mux_cell/X]
create_generated_clock -name clk_h -source [get_ports clk_root] -edges {1 3 5} $half_mux_out
set_clock_uncertainty -setup 0.4961 [get_clocks clk_h]
set_clock_uncertainty -hold  0.05   [get_clocks clk_h]

# ---- Forwarded clocks ----
create_generated_clock -name clk_h_out -source $half_mux_out -master_clock clk_h -divide_by 1 [get_ports clk_h_out]
set_clock_uncertainty -setup 0.4961 [get_clocks clk_h_out]
set_clock_uncertainty -hold  0.05   [get_clocks clk_h_out]

# ---- clk_ring ----
set ring_period 40.0
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 1.2  [get_clocks clk_ring]
set_clock_uncertainty -hold  0.05 [get_clocks clk_ring]

# ---- Mode pins ----
# Functional mode runs the dividers and keeps every scan flop on its data input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/bight_sync.interfaces.sdc
