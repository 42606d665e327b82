# -----------------------------------------------------------------------------
# bight_sync.toml
# Sign-off configuration of the Bight-SYNC block
# -----------------------------------------------------------------------------
include = "signoff/bight_sync.limits.toml"
design  = "design.json"
patience = 3

# The flow's build folder; another run's folder is given with -D flow_build=PATH.
[vars]
flow_build = "build/bight_sync"

[files]
synth = "$flow_build/1_synth.v"
odb   = "$flow_build/6_final.odb"
gds   = "$flow_build/6_final.gds"

# ---- modes ----
[[mode]]
name = "func"
sdc  = ["constraints/bight_sync.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bight_sync.shift.sdc"]

# ---- macros ----
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ---- scan ----
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces flops by mux-D scan flops and stitches eight chains after placement"

# ---- Ports not in the specification's table ----
# Clock, reset and test inputs come from the chip's pads through the same buffer as the data.
[[timing.port]]
name   = "clk_root"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "clk_ring"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "ring_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name    = "clk_h_out"
load_ff = 10

[[timing.port]]
name    = "clk_q_out"
load_ff = 10

# Shift mode keeps the functional port budgets, so the interfaces stay timed while scan runs.
[[timing.port]]
name      = "fe_*"
modes     = ["shift"]
input_ns  = [0.0, 14.9]
output_ns = [0.0, 13.2]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "fft_*"
modes     = ["shift"]
input_ns  = [0.0, 8.3]
output_ns = [0.0, 7.4]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "eq_*"
modes     = ["shift"]
output_ns = [0.0, 7.4]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ---- Outline at RTL freeze ----
# Core and die from 52% utilization and the 4:1 outline with the frozen RTL (run r07).
[[goal]]
figure = "core_width_um"
max    = 5320.33

[[goal]]
figure = "core_height_um"
max    = 1326.79

[[goal]]
figure = "die_width_um"
max    = 5340.66

[[goal]]
figure = "die_height_um"
max    = 1345.25
