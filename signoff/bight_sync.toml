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

# Scan ports, which the specification leaves to the block: 40% of the period of the clock
# that shifts each chain, counted from the mean clock arrival (0.4 x 8.2672 ns on the root
# chains in functional mode, 16 ns on the ring chain and in shift mode).
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 3.30]
output_ns = [0.0, 3.30]
driver    = "sg13g2_buf_4"
load_ff   = 10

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

# ---- Crossings ----
# clk_ring is asynchronous to the three synchronous clocks. The ring bridge moves
# configuration and status by toggle handshakes, and the resets are released through
# their own synchronizers.
[[crossing]]
scheme = "synchroniser"
from   = ["ring.bridge.config_seen", "ring.bridge.status_toggle", "ring.registers.config_toggle", "ring.registers.status_seen"]
reason = "toggle handshakes of the ring bridge; each toggle passes a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from   = ["ring.bridge.status_errors", "ring.bridge.status_main_tap_a", "ring.bridge.status_main_tap_b", "ring.bridge.status_frames",
          "ring.bridge.status_frame_cycles", "ring.bridge.status_flags", "ring.bridge.status_estimate_rounds",
          "ring.bridge.status_estimate_cycles", "ring.bridge.status_cfo"]
reason = "status words are held from the status toggle until the ring domain loads them on the synchronized toggle. While the ring is in reset they follow the core, and they stop within three clk_root cycles of its release, two clk_ring cycles before the ring first loads them"

[[crossing]]
scheme = "qualified"
from   = ["ring.registers.config_bus"]
reason = "the configuration word is held from the config toggle until the core loads it on the synchronized toggle. It has no reset, and no launch happens while the ring is in reset, so a ring reset cannot change it under a load"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_rst_n"]
to     = ["ring_reset.release_sync.stage1", "ring_reset.release_sync.stage2"]
reason = "ring reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["half_reset.release_sync.stage1", "half_reset.release_sync.stage2", "quarter_reset.release_sync.stage1",
          "quarter_reset.release_sync.stage2", "root_reset.release_sync.stage1", "root_reset.release_sync.stage2"]
reason = "core reset, asserted asynchronously and released through one synchronizer per clock"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["clocks.divider_run_meta"]
reason = "divider reset, taken through two clk_root flops without asynchronous clear"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_reset.release_sync.stage2", "root_reset.release_sync.stage2"]
reason = "each domain's reset reaches the other domain's side of the ring bridge through a reset synchronizer there"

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
