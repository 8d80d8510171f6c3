# ============================================================
# depth_completion_1ghz.toml  Sign-off configuration, 1.0 GHz grade
# ============================================================

include = ["signoff/depth_completion_1ghz.limits.toml", "signoff/depth_completion.power.toml"]
name    = "depth_completion_1ghz"
design  = "build/1ghz/design.json"

# ------------------------------------------------------------
# Built files
# ------------------------------------------------------------

# make signoff-1ghz passes its WORK folder as -D work=...
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/depth_completion/1ghz/1_2_yosys.v"
odb   = "$work/results/asap7/depth_completion/1ghz_slew/6_final.odb"
gds   = "$work/results/asap7/depth_completion/1ghz_slew/6_final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/1ghz/depth_completion_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/1ghz/depth_completion_1ghz.shift.sdc"]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains by the flow after synthesis"

# ------------------------------------------------------------
# Port budgets outside the locked ones
# ------------------------------------------------------------

# Chain 15 holds the HCLK flops, so its scan ports take the AHB-Lite budget
[[timing.port]]
name      = ["scan_in[15]", "scan_out[15]"]
modes     = ["func", "shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Chains 0 to 14 hold core_clk flops and take the stream budget
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.400]

# In shift mode the functional ports keep their functional budgets
[[timing.port]]
name      = ["s_axis*", "m_axis*"]
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["HSEL", "HADDR*", "HTRANS*", "HWRITE", "HSIZE*", "HWDATA*", "HREADY",
             "HRESETn", "HRDATA*", "HREADYOUT", "HRESP", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# ------------------------------------------------------------
# Crossings
# ------------------------------------------------------------


# Shift mode drives the core reset straight from the pin through the
# reset_sync bypass, so the reset is not synchronised there.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "test_mode selects the raw pin as the core reset for scan shift"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous assert, released through the two-flop reset_sync on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_crossing.request_hclk", "u_config_crossing.done_ack_hclk",
          "u_config_crossing.exchange_ack_hclk", "u_config_crossing.framing_ack_hclk"]
reason = "HCLK handshake levels into sync_cell pairs on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_crossing.ready_core", "u_config_crossing.taken_core",
          "u_config_crossing.frame_core", "u_config_crossing.done_core",
          "u_config_crossing.exchange_core", "u_config_crossing.framing_core"]
reason = "core_clk status levels into sync_cell pairs on HCLK"

[[crossing]]
scheme = "qualified"
from   = ["u_config_crossing.holding"]
reason = "the holding register is stable while request_hclk is high, and core_clk loads it only on take, which follows the request synchroniser"

# ------------------------------------------------------------
# Structure
# ------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["HREADYOUT", "HRESP"]
reason = "the AHB-Lite slave has zero wait states and always answers OKAY"

[[allow]]
what   = "constant_output"
names  = ["m_axis*_tdata[42]", "m_axis*_tdata[43]", "m_axis*_tdata[44]",
          "m_axis*_tdata[45]", "m_axis*_tdata[46]", "m_axis*_tdata[47]"]
reason = "output word bits 47 to 42 are zero in every pass"

[[allow]]
what   = "unread_input"
names  = ["HTRANS[0]"]
reason = "only HTRANS[1] tells a transfer from IDLE or BUSY, since the slave has no burst state"

[[allow]]
what   = "unread_input"
names  = ["s_axis*_tdata[73]", "s_axis*_tdata[74]", "s_axis*_tdata[75]",
          "s_axis*_tdata[76]", "s_axis*_tdata[77]", "s_axis*_tdata[78]",
          "s_axis*_tdata[79]"]
reason = "the clip flag (bit 73) is ignored by the base revision's RTL, which the grade takes, and bits 79 to 74 are reserved"


# ------------------------------------------------------------
# Faults
# ------------------------------------------------------------

# A fault's build damages the final database of the copy in place through
# tests/faults/plant.sh, which refuses a database that lies behind a link,
# so that a real build is never damaged. The work folder must be given
# relative to the project for the same reason.

# Clock report: one HCLK register behind six buffers, judged at the
# typical corner in func mode only, which keeps the fault short
[[fault]]
name    = "clock_detour"
build   = "tests/faults/plant.sh $work/results/asap7/depth_completion/1ghz_slew/6_final.odb scripts/clock_report/make_bad_tree.tcl 'DETOUR_FLOP=u_register_file/data_word[4]$_SDFF_PN0_' DETOUR_BUFFERS=6 UNTAP_MACRO="
command = "python3 scripts/clock_report/run_clock_report.py $work/results/asap7/depth_completion/1ghz_slew/6_final.odb build/faults/clock_report --corners typical --modes func --sdc-prefix constraints/1ghz/depth_completion_1ghz"
says    = "FAIL  typical func HCLK: skew"

# Scan shift: flops 100 and 140 of chain 3 swap their scan inputs
[[fault]]
name    = "scan_swap"
build   = "tests/faults/plant.sh $work/results/asap7/depth_completion/1ghz_slew/6_final.odb tests/faults/swap_scan_inputs.tcl SCAN_CHAIN=3 FIRST_POSITION=100 SECOND_POSITION=140"
command = "python3 scripts/scan_shift/scan_shift.py $work/results/asap7/depth_completion/1ghz_slew/6_final.odb build/faults/scan_shift"
says    = "FAIL  chain 3 has"

# Reset simulation: stream buffer output without reset
[[fault]]
patch   = "tests/faults/skid_valid_unreset.patch"
command = "python3 scripts/reset_xsim/run_reset_xsim.py --jobs 2"
says    = "FAIL  rtl  both  m_axis0_tvalid"

# Layout check: one line-buffer macro turned to R180. The check reads the
# synchronizers from the synthesized netlist, which a copy leaves out once
# the project passes 3 GB, so the fault names it.
[[fault]]
name    = "macro_turned"
needs   = ["$work/results/asap7/depth_completion/1ghz/1_2_yosys.v"]
build   = "tests/faults/plant.sh $work/results/asap7/depth_completion/1ghz_slew/6_final.odb tests/faults/turn_macro.tcl TURN_MACRO=u_lane2/u_line_buffer/u_guide/u_macro"
command = "ODB_FILE=$work/results/asap7/depth_completion/1ghz_slew/6_final.odb openroad -no_init -no_splash -threads 2 -exit scripts/check_floorplan.tcl"
says    = "FAIL  macro orientation"

# Abstract comparison: the pin of s_axis0_tuser moved four tracks along the
# west edge. The released base's outline and pins are read from the
# committed dump of its final database.
[[fault]]
name    = "pin_moved"
build   = "tests/faults/plant.sh $work/results/asap7/depth_completion/1ghz_slew/6_final.odb scripts/abstract_compare/move_pin.tcl MOVE_PORT=s_axis0_tuser MOVE_TRACKS=4"
command = "python3 scripts/abstract_compare/abstract_compare.py flow/1ghz/released_abstract.txt $work/results/asap7/depth_completion/1ghz_slew/6_final.odb --work build/faults/abstract_compare"
says    = "pin s_axis0_tuser:"
