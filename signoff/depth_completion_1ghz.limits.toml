# ------------------------------------------------------------
# depth_completion_1ghz.limits.toml  Specification limits, 1.0 GHz grade
# ------------------------------------------------------------

# The 1.0 GHz speed grade of the engine: the released function, outline
# and pins, closed at a 1.000 ns core clock. Stream budgets keep their
# share of the period (45% in, 40% out), the AHB-Lite side is unchanged,
# and each SRAM is taken at 2.25 mW, its 2 mW at 891 MHz scaled with the
# clock.

kind = "block"
kit  = "asap7"

# Ceiling on synthesized cells: twice the 50,000 estimate
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
corner                   = "SS"
macro_mw.fakeram_256x128 = 2.25

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.000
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
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.400]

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

# The released outline, so that the grade drops into the same place
[[goal]]
figure = "die_area_um2"
max    = 43291
