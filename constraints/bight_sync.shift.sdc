# -----------------------------------------------------------------------------
# bight_sync.shift.sdc
# Scan shift mode clocks, mode pins and interfaces
# -----------------------------------------------------------------------------

# ---- clk_root ----
set root_period 40.0
create_clock -name clk_root -period $root_period [get_ports clk_root]
set_clock_uncertainty -setup 1.2  [get_clocks clk_root]
set_clock_uncertainty -hold  0.05 [get_clocks clk_root]

# ---- clk_h and clk_q ----
# With test_mode high the bypass muxes pass clk_root itself to the half and quarter trees.
set half_mux_out    [get_pins clocks/half_mux/mux_cell/X]
set quarter_mux_out [get_pins clocks/quarter_mux/mux_cell/X]
create_generated_clock -name clk_h -source [get_ports clk_root] -combinational $half_mux_out
create_generated_clock -name clk_q -source [get_ports clk_root] -combinational $quarter_mux_out
set_clock_uncertainty -setup 1.2  [get_clocks {clk_h clk_q}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_h clk_q}]

# ---- Forwarded clocks ----
create_generated_clock -name clk_h_out -source $half_mux_out -master_clock clk_h -divide_by 1 [get_ports clk_h_out]
create_generated_clock -name clk_q_out -source $quarter_mux_out -master_clock clk_q -divide_by 1 [get_ports clk_q_out]
set_clock_uncertainty -setup 1.2  [get_clocks {clk_h_out clk_q_out}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_h_out clk_q_out}]

# ---- clk_ring ----
set ring_period 40.0
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 1.2  [get_clocks clk_ring]
set_clock_uncertainty -hold  0.05 [get_clocks clk_ring]

# ---- Mode pins ----
# Shift mode bypasses the dividers and selects the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets high during shift, so no reset edge is timed in this mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

source constraints/bight_sync.interfaces.sdc
