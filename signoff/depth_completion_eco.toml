# ============================================================
# depth_completion_eco.toml  Sign-off configuration, eco revision
# ============================================================

include = ["signoff/depth_completion.limits.toml", "signoff/depth_completion.power.toml"]
name    = "depth_completion-eco"
design  = "build/eco/design.json"

# ------------------------------------------------------------
# Built files
# ------------------------------------------------------------

# make signoff passes its WORK folder as -D work=...
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/depth_completion/eco_synth/1_2_yosys.v"
odb   = "$work/results/asap7/depth_completion/eco/6_final.odb"
gds   = "$work/results/asap7/depth_completion/eco/6_final.gds"

# ------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------

# The revision is a functional ECO on the base's final layout. The grid
# above the signal layers (M8, M9 and the vias down to M7) stays as it
# is. The new registers are new clock sinks, and the ECO sweeps the base's
# gates that the patch leaves without a load. Those differ from run to
# run with the base's repair buffers, and each run's ECO log lists them
# (FLW-2018). The ones below are those of run F19's ECO.
[frozen]
start  = "$work/results/asap7/depth_completion/closure/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_lane*/window_clip*", "u_lane*/delta_clip*", "u_lane*/weight_clip*",
          "u_lane*/cost_clip*", "u_lane*/pick_clip*", "u_lane*/input_word*73*",
          "u_lane*/u_input_skid/out_data*73*", "u_lane*/u_input_skid/spare_data*73*",
          "u_config_crossing/holding*182*", "u_config_crossing/config_core*182*",
          "u_register_file/clip_enable*",
          "u_lane0/place9607", "u_lane1/place10301", "u_lane1/place10303",
          "u_lane2/place10155", "u_lane3/place10025", "u_lane3/place10026",
          "u_register_file/_1374_", "u_register_file/_1375_"]
reason = "the clip flag's registers are new clock sinks on existing leaf stages, and the ECO removes the gates that its patch leaves without a load"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/depth_completion.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/depth_completion.shift.sdc"]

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
input_ns  = [0.0, 0.505]
output_ns = [0.0, 0.450]

# In shift mode the functional ports keep their functional budgets
[[timing.port]]
name      = ["s_axis*", "m_axis*"]
modes     = ["shift"]
input_ns  = [0.0, 0.505]
output_ns = [0.0, 0.450]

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
names  = ["s_axis*_tdata[74]", "s_axis*_tdata[75]", "s_axis*_tdata[76]",
          "s_axis*_tdata[77]", "s_axis*_tdata[78]", "s_axis*_tdata[79]"]
reason = "bits 79 to 74 of the input word are reserved"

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
build   = "tests/faults/plant.sh $work/results/asap7/depth_completion/eco/6_final.odb scripts/clock_report/make_bad_tree.tcl 'DETOUR_FLOP=u_register_file/data_word[4]$_SDFF_PN0_' DETOUR_BUFFERS=6 UNTAP_MACRO="
command = "python3 scripts/clock_report/run_clock_report.py $work/results/asap7/depth_completion/eco/6_final.odb build/faults/clock_report --corners typical --modes func"
says    = "FAIL  typical func HCLK: skew"

# Scan shift: flops 100 and 140 of chain 3 swap their scan inputs
[[fault]]
name    = "scan_swap"
build   = "tests/faults/plant.sh $work/results/asap7/depth_completion/eco/6_final.odb tests/faults/swap_scan_inputs.tcl SCAN_CHAIN=3 FIRST_POSITION=100 SECOND_POSITION=140"
command = "python3 scripts/scan_shift/scan_shift.py $work/results/asap7/depth_completion/eco/6_final.odb build/faults/scan_shift --added $work/results/asap7/depth_completion/eco_route/clip_scan.txt"
says    = "FAIL  chain 3 has"

# Reset simulation: stream buffer output without reset, in the patched
# copy of the RTL
[[fault]]
patch   = "tests/faults/skid_valid_unreset.patch"
build   = "make eco-rtl"
command = "python3 scripts/reset_xsim/run_reset_xsim.py --jobs 2 --rtl-dir build/eco/rtl --out build/faults/reset_xsim"
says    = "FAIL  rtl  both  m_axis0_tvalid"

# Layout check: one line-buffer macro turned to R180. The check reads the
# synchronizers from the synthesized netlist, which a copy leaves out once
# the project passes 3 GB, so the fault names it.
[[fault]]
name    = "macro_turned"
needs   = ["$work/results/asap7/depth_completion/base/1_2_yosys.v"]
build   = "tests/faults/plant.sh $work/results/asap7/depth_completion/eco/6_final.odb tests/faults/turn_macro.tcl TURN_MACRO=u_lane2/u_line_buffer/u_guide/u_macro"
command = "ODB_FILE=$work/results/asap7/depth_completion/eco/6_final.odb openroad -no_init -no_splash -threads 2 -exit scripts/check_floorplan.tcl"
says    = "FAIL  macro orientation"

# ECO layout check: one macro moved by a micron and a clock buffer added
# in front of one register
[[fault]]
name    = "eco_layout"
build   = "tests/faults/plant.sh $work/results/asap7/depth_completion/eco/6_final.odb scripts/eco_compare/make_bad_eco.tcl"
command = "ECO_COMPARE_BASE=$work/results/asap7/depth_completion/closure/6_final.odb ECO_COMPARE_ECO=$work/results/asap7/depth_completion/eco/6_final.odb openroad -no_init -no_splash -threads 2 -exit scripts/eco_compare/eco_compare.tcl"
says    = "eco_compare: FAIL"
