# ==========================================================================
# depth_completion.func.sdc  Functional mode constraints
# ==========================================================================

set core_clk_period 1122
set hclk_period     2500

source constraints/depth_completion.clocks.sdc

# Functional mode: the test controls are tied inactive on the board.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizer output is used, not the bypass.
set_case_analysis 0 [get_ports test_mode]

source constraints/depth_completion.ports.sdc
source constraints/depth_completion.crossings.sdc
source constraints/depth_completion.derates.sdc
