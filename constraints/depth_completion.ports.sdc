# ==========================================================================
# depth_completion.ports.sdc  Port budgets by interface
# ==========================================================================

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the
# tree is built, and from the ideal clock before that.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival HCLK]

# --------------------------------------------------------------------------
# Stream interfaces (core_clk)
# --------------------------------------------------------------------------

set stream_inputs  [get_ports {s_axis*_tdata[*] s_axis*_tvalid s_axis*_tlast s_axis*_tuser m_axis*_tready}]
set stream_outputs [get_ports {s_axis*_tready m_axis*_tdata[*] m_axis*_tvalid m_axis*_tlast m_axis*_tuser}]

set_input_delay  {*}$core_outside -max 505 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 450 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs

# --------------------------------------------------------------------------
# AHB-Lite slave and interrupt (HCLK)
# --------------------------------------------------------------------------

set ahb_inputs  [get_ports {HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY HRESETn}]
set ahb_outputs [get_ports {HRDATA[*] HREADYOUT HRESP irq}]

set_input_delay  {*}$hclk_outside -max 1250 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0    $ahb_inputs
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0    $ahb_outputs

# --------------------------------------------------------------------------
# Core reset
# --------------------------------------------------------------------------

# core_rst_n is asynchronous. It takes a nominal delay against core_clk
# here, and its real bound is the set_max_delay in the crossings file.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]

# --------------------------------------------------------------------------
# Test interface
# --------------------------------------------------------------------------

# Chains 0 to 14 hold core_clk registers and chain 15 the HCLK registers,
# so each scan port takes the budget of its own domain.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_outside -max 505  $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 450  $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs
set_input_delay  {*}$hclk_outside -max 1250 [get_ports {scan_in[15]}]
set_input_delay  {*}$hclk_outside -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_outside -max 1250 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_outside -min 0    [get_ports {scan_out[15]}]

# The tester settles scan_en and test_mode long before the next clock edge,
# so they take no budget. They reach registers of both domains.
set test_controls [get_ports {scan_en test_mode}]

set_input_delay {*}$core_outside 0 $test_controls
set_input_delay {*}$hclk_outside 0 -add_delay $test_controls
