# ==========================================================================
# depth_completion.shift.sdc  Scan shift mode constraints
# ==========================================================================

set core_clk_period 10000
set hclk_period     10000

source constraints/depth_completion.clocks.sdc

# Shift mode: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: core_rst_n drives the core reset through the bypass.
set_case_analysis 1 [get_ports test_mode]

source constraints/depth_completion.ports.sdc
source constraints/depth_completion.crossings.sdc
source constraints/depth_completion.derates.sdc
