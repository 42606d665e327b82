# -----------------------------------------------------------------------------
# bight_sync.toml
# Sign-off configuration of the Bight-SYNC block
# -----------------------------------------------------------------------------
include = "signoff/bight_sync.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/bight_sync/1_synth.v"
odb   = "build/bight_sync/6_final.odb"
gds   = "build/bight_sync/6_final.gds"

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
