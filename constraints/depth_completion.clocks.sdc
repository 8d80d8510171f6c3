# ==========================================================================
# depth_completion.clocks.sdc  Clocks and clock uncertainty
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# core_clk and HCLK are asynchronous. Every path between them is a
# synchronizer or the qualified configuration bus, bounded in
# depth_completion.crossings.sdc, so no clock groups are declared.
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name HCLK     -period $hclk_period     [get_ports HCLK]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks HCLK]
set_clock_uncertainty -hold  10 [get_clocks HCLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
