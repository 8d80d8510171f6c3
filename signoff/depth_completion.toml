# ============================================================
# depth_completion.toml  Sign-off configuration, base revision
# ============================================================

include = "signoff/depth_completion.limits.toml"
design  = "design.json"

# ------------------------------------------------------------
# Built files
# ------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/depth_completion/base/1_2_yosys.v"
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

# ------------------------------------------------------------
# Port budgets outside the locked ones
# ------------------------------------------------------------

# Chain 15 holds the HCLK flops, so its scan ports take the AHB-Lite budget
[[timing.port]]
name      = ["scan_in[15]", "scan_out[15]"]
modes     = ["func", "shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Chains 0 to 14 hold core_clk flops and take the stream budget
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.505]
output_ns = [0.0, 0.450]

# In shift mode the functional ports keep their functional budgets
[[timing.port]]
name      = ["s_axis*", "m_axis*"]
modes     = ["shift"]
input_ns  = [0.0, 0.505]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["HSEL", "HADDR*", "HTRANS*", "HWRITE", "HSIZE*", "HWDATA*", "HREADY",
             "HRESETn", "HRDATA*", "HREADYOUT", "HRESP", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
