# ==========================================================================
# depth_completion_1ghz.func.sdc  Functional mode, 1.0 GHz grade
# ==========================================================================

source constraints/1ghz/depth_completion_1ghz.period.sdc

set core_clk_period $grade_core_period
set hclk_period     2500

source constraints/depth_completion.clocks.sdc

# Functional mode: the test controls are tied inactive on the board.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizer output is used, not the bypass.
set_case_analysis 0 [get_ports test_mode]

source constraints/depth_completion.ports.sdc
source constraints/depth_completion.crossings.sdc
source constraints/depth_completion.derates.sdc
source constraints/1ghz/depth_completion_1ghz.budgets.sdc
