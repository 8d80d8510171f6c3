# ==========================================================================
# depth_completion_1ghz.flow.sdc  Constraints read by the grade's flow
# ==========================================================================

source constraints/1ghz/depth_completion_1ghz.period.sdc

set core_clk_period $grade_core_period
set hclk_period     2500

source constraints/depth_completion.clocks.sdc

# scan_en and test_mode are left free here, unlike in either sign-off mode,
# so that repair sees the shift paths (and their hold) at functional speed.

source constraints/depth_completion.ports.sdc
source constraints/depth_completion.crossings.sdc
source constraints/depth_completion.derates.sdc
source constraints/1ghz/depth_completion_1ghz.budgets.sdc

# scan_en and test_mode change only while the tester shifts at 10 ns, so
# their paths get the shift period and do not draw repair away from the
# functional paths.
set_max_delay 10000 -from [get_ports {scan_en test_mode}]
