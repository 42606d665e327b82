# Bight-SYNC: the specification's targets for the block

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling: twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Functional mode clocks
[[timing.clock]]
name           = "clk_root"
modes          = ["func"]
period_ns      = 8.2672
uncertainty_ns = [0.05, 0.2481]

[[timing.clock]]
name           = "clk_h"
modes          = ["func"]
period_ns      = 16.5344
uncertainty_ns = [0.05, 0.4961]

[[timing.clock]]
name           = "clk_h_out"
modes          = ["func"]
period_ns      = 16.5344
uncertainty_ns = [0.05, 0.4961]

[[timing.clock]]
name           = "clk_q"
modes          = ["func"]
period_ns      = 33.0688
uncertainty_ns = [0.05, 0.9921]

[[timing.clock]]
name           = "clk_q_out"
modes          = ["func"]
period_ns      = 33.0688
uncertainty_ns = [0.05, 0.9921]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift at 25 MHz, dividers bypassed
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# North interface, front end, on the forwarded clk_q
[[timing.port]]
name      = "fe_*"
modes     = ["func"]
input_ns  = [0.0, 14.9]
output_ns = [0.0, 13.2]
against   = "pin"
driver    = "sg13g2_buf_4"
load_ff   = 10

# South interface, transform and equalizer, on the forwarded clk_h
[[timing.port]]
name      = "fft_*"
modes     = ["func"]
input_ns  = [0.0, 8.3]
output_ns = [0.0, 7.4]
against   = "pin"
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "eq_*"
modes     = ["func"]
output_ns = [0.0, 7.4]
against   = "pin"
driver    = "sg13g2_buf_4"
load_ff   = 10

# Ring interface
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Throughput: one PN420 frame, both branches, both passes, all combining
[[goal]]
figure = "bench_frame_cycles"
max    = 67200

# One 512-tap estimate at 32 lanes, scaled by rounds for another lane count
[[goal]]
figure = "estimate_cycles_16_rounds"
value  = "16 * bench_estimate_cycles / bench_estimate_rounds"
max    = 8200

# Outline at RTL freeze: 1,408,989 um2 of standard cells and 2,271,009 um2 of SRAM
# macros at 52% utilization give a 4:1 core of 5,320.3 x 1,326.8 um; with its margin
# the die is 5,340.7 x 1,345.2 um
[[goal]]
figure = "die_area_um2"
max    = 7184600
