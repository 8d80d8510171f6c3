# ------------------------------------------------------------
# depth_completion_lp.limits.toml  Specification limits, low-power derivative
# ------------------------------------------------------------

# The low-power derivative of the engine: the released function, outline,
# pins, macro placement and power grid at the released 891 MHz clock, with
# the released targets and 6% less power on the released workload.

kind = "block"
kit  = "asap7"

# Ceiling on synthesized cells: twice the 50,000 estimate
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# IR drop is judged at the slow corner, with each SRAM at 2 mW
# added to its Liberty power.
[power]
corner                   = "SS"
macro_mw.fakeram_256x128 = 2.0

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.122
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "HCLK"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "HCLK"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.075]

# ------------------------------------------------------------
# Ports
# ------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name      = ["s_axis*", "m_axis*"]
modes     = ["func"]
input_ns  = [0.0, 0.505]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["HSEL", "HADDR*", "HTRANS*", "HWRITE", "HSIZE*", "HWDATA*", "HREADY",
             "HRESETn", "HRDATA*", "HREADYOUT", "HRESP", "irq"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# ------------------------------------------------------------
# Goals
# ------------------------------------------------------------

# Steady-state pixels accepted per lane per 1000 core cycles
[[goal]]
figure = "bench_lane_pixels_per_kcycle"
min    = 990

# The released outline, so that the derivative drops into the same place
[[goal]]
figure = "die_area_um2"
max    = 43291

# Power at SS on the released workload: 6% below the base's 85.26 mW,
# with each SRAM counted as for the base
[[goal]]
figure = "power_mw"
max    = 80.0
