# ============================================================
# depth_completion.toml  Sign-off configuration, base revision
# ============================================================

include = "signoff/depth_completion.limits.toml"
design  = "design.json"

# ------------------------------------------------------------
# Built files
# ------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/depth_completion/base/1_synth.v"
odb   = "build/flow/results/asap7/depth_completion/base/6_final.odb"
gds   = "build/flow/results/asap7/depth_completion/base/6_final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/depth_completion.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/depth_completion.shift.sdc"]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains by the flow after synthesis"
