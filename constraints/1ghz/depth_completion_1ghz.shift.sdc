# ==========================================================================
# depth_completion_1ghz.shift.sdc  Scan shift mode, 1.0 GHz grade
# ==========================================================================

# The tester shifts at 10 ns on both clocks. The ports and crossings keep
# the budgets and bounds of the functional period.
source constraints/1ghz/depth_completion_1ghz.period.sdc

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
source constraints/1ghz/depth_completion_1ghz.budgets.sdc
