# ==========================================================================
# depth_completion.flow.sdc  Constraints read by the physical flow
# ==========================================================================

set core_clk_period 1122
set hclk_period     2500

source constraints/depth_completion.clocks.sdc

# scan_en and test_mode are left free here, unlike in either sign-off mode,
# so that repair sees the shift paths (and their hold) at functional speed.

source constraints/depth_completion.ports.sdc
source constraints/depth_completion.crossings.sdc
source constraints/depth_completion.derates.sdc
