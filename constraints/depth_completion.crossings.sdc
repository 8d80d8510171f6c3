# ==========================================================================
# depth_completion.crossings.sdc  Asynchronous reset and clock crossings
# ==========================================================================

# --------------------------------------------------------------------------
# Core reset
# --------------------------------------------------------------------------

set reset_flops [get_cells {u_core_reset/first_stage* u_core_reset/second_stage*}]

# In test mode the pin drives every synchronous reset through the bypass of
# u_core_reset. The tester moves it only between shifts, so those paths get
# the 10 ns shift period. In func the bypass is held off by test_mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asserted asynchronously at u_core_reset and released through
# its two flops, so only its wire and buffer delay is bounded, to one core
# clock period.
set_max_delay 1122 -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_flops
# Asynchronous input: no hold relation to either clock exists.
set_false_path -hold -from [get_ports core_rst_n]

# --------------------------------------------------------------------------
# HCLK to core_clk
# --------------------------------------------------------------------------

# Every path between the clocks ends at a synchronizer's first stage or at
# the config_core capture registers, so the bounds are set from clock to
# clock. Named registers lost their -to in the SDC that the flow writes,
# because the scan swap recreates the flops.

# A first stage samples a level from the other domain and may go
# metastable by design, and config_core loads on the second stage of
# u_sync_request, two core periods after the holding registers settle. One
# core period keeps the wires short, so the cell's resolution time is not
# eaten by routing.
set_max_delay 1122 -ignore_clock_latency -from [get_clocks HCLK] -to [get_clocks core_clk]
# Levels and the held bus are captured at an arbitrary phase: hold has no meaning.
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks core_clk]

# --------------------------------------------------------------------------
# core_clk to HCLK
# --------------------------------------------------------------------------

# Status levels back to HCLK are bounded like the start request above.
set_max_delay 1122 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks HCLK]
# Levels from core_clk are captured at an arbitrary phase: hold has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks HCLK]
