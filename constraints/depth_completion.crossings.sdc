# ==========================================================================
# depth_completion.crossings.sdc  Asynchronous reset and clock crossings
# ==========================================================================

# --------------------------------------------------------------------------
# Crossing registers
# --------------------------------------------------------------------------

# The bounds name registers, not their D pins, because the scan swap after
# floorplan replaces the flops' pins, and write_sdc then dropped the -to of
# a bound on the old pins, which left one period on every HCLK path.
set sync_first_stages     [get_cells {u_config_crossing/u_sync_*/first_stage*}]
set config_capture_inputs [get_cells {u_config_crossing/config_core*}]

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
# Synchronizer first stages
# --------------------------------------------------------------------------

# Each first stage samples a level from the other domain and may go
# metastable by design. The bound of one core clock period keeps its input
# wire short, so the resolution time of the cell is not eaten by routing.
set_max_delay 1122 -ignore_clock_latency \
    -from [get_clocks HCLK] -to $sync_first_stages
# Levels from HCLK are captured at an arbitrary phase: hold has no meaning.
set_false_path -hold -from [get_clocks HCLK] -to $sync_first_stages

# Status levels back to HCLK are bounded like the start request above.
set_max_delay 1122 -ignore_clock_latency \
    -from [get_clocks core_clk] -to $sync_first_stages
# Levels from core_clk are captured at an arbitrary phase: hold has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to $sync_first_stages

# --------------------------------------------------------------------------
# Configuration bus
# --------------------------------------------------------------------------

# The 182 holding registers are stable from START until the core has taken
# them. config_core loads on the output of the second stage of
# u_sync_request, at least two core clock periods after the holding
# registers change, so a bound of one period leaves a full period of margin.
set_max_delay 1122 -ignore_clock_latency \
    -from [get_clocks HCLK] -to $config_capture_inputs
# The bus is quiet around the capture edge by the handshake, not by hold.
set_false_path -hold -from [get_clocks HCLK] -to $config_capture_inputs
