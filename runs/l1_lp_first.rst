.. ==========================================================================
.. l1_lp_first.rst  Low-power derivative, first attempt
.. ==========================================================================

=====================================================
L1: low-power derivative, first attempt
=====================================================

1 Run
=====

The first attempt carries steps 1 and 2 of the specification, section
15.3: the builder's cluster drivers sized to their loads by the
derivative's own tree hook (``lp/cts_post.tcl``), and the line buffers'
read-capture registers and ``config_core`` behind clock gates
(``lp/rtl.patch``, 17 gates). It was built with ``make cts-lp`` on 3
threads from commit 1f42b12, beside the base's closure rounds.

==============================================  ==========  =======
Stage                                           Time        Threads
==============================================  ==========  =======
Synthesis                                       3 min       3
Floorplan                                       2 min       3
Placement (global, resize, detailed)            20 min      3
Tree, with the tree hook and hold repair        21 min      3
==============================================  ==========  =======

2 Sources
=========

The locked testbench, the equivalence proof and the derivative's own
function checks ran on the patched RTL before any layout.

=========================================  ==============================================
Check                                      Result
=========================================  ==============================================
Locked testbench (``--only bench``)        16 of 16 runs, 1000 pixels per lane per
                                           1000 cycles
Mutants and coverage (``--only``)          both passed; survivors 26, 97, 99 and 104,
                                           the released four under the patch's numbering
``make prove-lp``                          proved equal, depth 1, 86 s
``make prove-lp-bad``                      counterexample at ``even_word``, 44 s
Four-state reset simulation                226 of 226
=========================================  ==============================================

Synthesis of the patched RTL gave 77,247 cells and 26,484.7 um2 with the
macros, against the base's 81,495 cells and 26,871.5 um2: the 387 um2 of
enable multiplexers that the gates replace.

3 Tree stage
============

The tree hook moved 512 cluster drivers to BUFx8 and 15 of them back to
BUFx12f, whose output slew at SS would have passed 40 ps. Its figures are
compared below with the base's tree stage (run L0).

=========================================  ============  ============
Figure                                     Base (L0)     L1
=========================================  ============  ============
Leaf clock gates                           2,464         2,866
Leaf buffers                               609           295
Spread after the leaf balance (estimate)   61.8 ps       47.7 ps
Mean register clock arrival (estimate)     285.3 ps      290.9 ps
Hold buffers after the tree                5,576         5,657
Design area with the macros                28,421 um2    28,073 um2
Clock network, clock activity alone        19.00 mW      12.60 mW
Register clock pins, clock activity alone  6.72 mW       6.04 mW
=========================================  ============  ============

The clock power figures are ``make tree-estimate`` at SS on the placement
estimate. They predict and judge nothing, since the closure rounds set the
final tree and the gates' duty is not in them.

The port registers lie within -24.1 to +43.4 ps of the mean arrival at SS
and -19.8 to +27.2 ps at FF (``make port-window-lp``), inside the 56.1 ps
window. The scan shift simulation on the tree stage's database passed 16
of 16 chains (851 or 852 flops in each of chains 0 to 14, and the 387 HCLK
flops in chain 15).

4 Route and final stage
=======================

The route, fill and final stages and the two closure rounds ran in one
``make closure-lp NUM_CORES=12`` from the tree stage's database, at commit
3db3179 (the derivative's flow files are those of commit 1f42b12).

==============================================  ==========  =======
Stage                                           Time        Threads
==============================================  ==========  =======
Global route with repair                        16 min      12
Detailed route (peak 31.4 GB)                   1 h 17 min  12
Fill, final report and GDS                      10 min      12
==============================================  ==========  =======

Global routing ended with no overflow and 721.0 mm of wire (the base's
741.3 mm), M3 the fullest layer at 43.69%. Its repair left a worst setup
slack of +11.2 ps on the repair's 10 ps margin. The detailed route ended
with 0 violations after six iterations, and the flow's final report read
a worst setup slack of +33.9 ps at SS. The closure round's own timing at
its start, with every corner's extraction, read::

    before the ECO, slow: worst setup slack 33.9 ps, worst hold slack 3.6 ps
    before the ECO, fast: worst setup slack 305.4 ps, worst hold slack -16.6 ps
    before the ECO: 135 pin slew misses; core_clk arrival 242.8 to 318.9 ps (76.1 ps) at SS, 160.4 to 222.8 ps (62.4 ps) at FF

The base's routed database read 88.8 ps of spread at SS and 80.4 ps at FF
at the same point, with its latest register at 334.4 ps.

5 Power before the closure rounds
=================================

The sign-off command's power check on the derivative's routed database
before the closure rounds (a copy of the derivative's configuration that
names ``lp/6_final.odb``, output folder ``build/signoff/probe-lp1-final``,
3 threads) gave 77.41 mW, against the base's 85.12 mW at the same stage
(run L0). It predicts the signed figure, which is taken after the closure
rounds (specification, section 15.5); in the base the rounds added
0.14 mW.

==================================  ============  ============  ========
Group, before the closure rounds    Base (L0)     L1            Change
==================================  ============  ============  ========
Total                               85.12 mW      77.41 mW      -7.71
Clock network                       18.28 mW      12.10 mW      -6.18
Registers (sequential)              8.19 mW       6.95 mW       -1.24
Logic (combinational)               3.75 mW       3.51 mW       -0.24
SRAMs, with 2 mW each added         54.90 mW      54.85 mW      -0.05
Outside the SRAMs                   30.22 mW      22.56 mW      -7.66
Leakage                             2.58 mW       2.47 mW       -0.11
==================================  ============  ============  ========

By class (``make power-breakdown``), the builder's tree buffers of
core_clk fell from 11.14 to 5.67 mW with the cluster drivers resized, the
read-capture registers from 1.62 to 0.54 mW behind their gates, and the
line buffer's other logic from 0.76 to 0.54 mW with the enable
multiplexers gone. The leaf clock gates rose from 4.51 to 5.19 mW (2,866
against 2,464 gates, the 402 more being the capture groups' clones) and
the leaf buffers fell from 2.32 to 1.00 mW (295 against 609).

6 First closure round
=====================

The first closure round (variant ``lp_closure1``) took 1 h 35 min on 12
threads and its final report 10 min more. It read, at its start and after
its repair::

    before the ECO: 135 pin slew misses; core_clk arrival 242.8 to 318.9 ps (76.1 ps) at SS, 160.4 to 222.8 ps (62.4 ps) at FF
    2 delay buffers ahead of early leaf stages, 15 late stages moved to earlier leaf nets
    after repair, slow: worst setup slack 33.9 ps, worst hold slack 29.9 ps
    after repair, fast: worst setup slack 305.4 ps, worst hold slack 5.2 ps
    after repair: 5 pin slew misses; core_clk arrival 247.6 to 316.4 ps (68.8 ps) at SS, 162.1 to 222.8 ps (60.8 ps) at FF
    134 cells added or resized

The base's first round added 936 delay buffers at the same point, since
its routed spread was 88.8 ps at SS; the derivative's tree needed 2. Its
final report read a worst setup slack of +36.8 ps at SS.

The sign-off command's slack, clocks, electrical and power checks ran on
the first round's database (a copy of the derivative's configuration that
names ``lp_closure1/6_final.odb``, output folder
``build/signoff/probe-lp1-round1``, 3 threads, beside the second round):

=====================================  ====================================
Check                                  Result on the first round
=====================================  ====================================
slack                                  42 of 42: setup +36.8 ps at SS, hold
                                       +4.4 ps at FF (func and shift)
clocks                                 16 of 16: core_clk mean arrival
                                       258.5 ps at SS, skew 64.0 ps, port
                                       registers within 34.6 ps, clock
                                       slew 58.0 ps
electrical                             7 of 13: 6 pins over the 320 ps
                                       slew limit in each mode and corner,
                                       at worst 340.5 ps at FF
power                                  77.44 mW
=====================================  ====================================

The six pins are scan-enable (SE) inputs of released leaf clock gates of
lane 1 (``u_lane1/u_gate_input/u_icg_leaf917`` at 328.8 ps at SS and
340.5 ps at FF, ``u_icg_leaf427`` next). The round routes every signal net
again, which lengthens lane 1's scan-enable nets, as in the second
revision's round on F17 (313 to 332 ps at an ICG's SE pin), whose round
therefore repairs slew to 90% of the limit. The derivative's rounds repair
to 97%, as the base's do. The second round found the 6 pins at its start,
split 4 nets with 19 buffers and read 1 miss on its estimate after repair.

7 Second closure round and the final layout
===========================================

The second round (variant ``lp_closure``) took 1 h 22 min on 12 threads
and its final report 11 min more; ``make closure-lp`` ran from 00:49 to
05:51. The round moved no clock stage, upsized 1 clock driver, split the 4
nets whose SE pins had missed with 19 buffers and changed 27 cells in all.
Its detailed route ended with 0 violations and its final report read a
worst setup slack of +34.0 ps at SS.

The sign-off command's slack, electrical and power checks then ran on the
final database with the derivative's configuration unchanged (output
folder ``build/signoff/lp1-final``, 9 threads), beside the own clock report
and layout check. This is no sign-off run: the other groups were not run.

=====================================  ====================================
Check                                  Result on the final layout
=====================================  ====================================
slack                                  42 of 42: setup +34.0 ps at SS,
                                       hold +10.5 ps at FF; shift setup
                                       +743.9 ps at SS
electrical                             9 of 13: 9 pins over the 320 ps
                                       slew limit at SS and 4 at FF, in
                                       both modes, at worst 327.5 ps
power                                  77.44 mW (outside the SRAMs
                                       22.59 mW)
clock report (own)                     30 of 30
layout check (own)                     8 of 8: utilization 50.6% (cells
                                       and taps 12,441 um2), SLVT 3.6%
                                       (3,149 of 86,916 cells)
=====================================  ====================================

The worst paths and the slew items of the final layout read (from the
sign-off command's ``report.json``)::

    setup/func/SS   +0.033988 ns  u_config_crossing/config_core[6]$_SDFFE_PP0P_/QN to u_lane1/weight_left_pair[11]$_DFF_P_/D
    hold/func/FF    +0.010488 ns  u_lane1/window_guide[18]$_DFF_P_/QN to u_lane1/u_line_buffer/u_guide/u_macro/wd_in[78]
    setup/shift/SS  +0.74395 ns   u_config_crossing/holding[47]$_DFFE_PP_/QN to u_config_crossing/config_core[47]$_SDFFE_PP0P_/D
    slew/func/SS    fail  9 pins over; worst u_west_fifo0/u_gate_slot0/u_icg_leaf1383/ENA 0.3275 ns (at most 0.32)
    slew/func/TT    pass  0 pins over; worst u_lane0/u_gate_delta/u_icg_leaf2845/SE 0.3141 ns
    slew/func/FF    fail  4 pins over; worst u_lane0/u_gate_delta/u_icg_leaf2845/SE 0.3241 ns (at most 0.32)

Global routing of the first route stage ended with no overflow (section
4); the closure rounds' congestion reports were not read.

The pins over the limit are other than the first round's: enable (ENA)
inputs of the west FIFO's slot gates (``u_west_fifo0/u_gate_slot0``, at
most 327.5 ps at SS) and SE inputs of lane 0's gates
(``u_lane0/u_gate_delta``, at most 324.1 ps at FF). Each round routes every
signal net again after its repair at 97% of the limit, so nets that the
repair left below 310.4 ps on the round's extraction can come out over
320 ps, as in the second revision's round on F17. The slew misses are the
attempt's only failure among the checks that ran; the fix belongs to the
derivative's flow (``lp/``) and is not yet made.

8 Before and after
==================

The table compares the final layout of L1 with the signed base (F17,
rebuilt as run L0). Power is the sign-off command's at SS on the workload
(``build/signoff/l0-base-power`` and ``build/signoff/lp1-final``);
insertion and skew are the clock report's over the register and macro
clock pins; counts are ``make power-breakdown``'s classes.

==========================================  ================  ================  ========
Figure                                      Base (F17 / L0)   L1, final         Change
==========================================  ================  ================  ========
Power, total                                85.26 mW          77.44 mW          -7.82
Clock network                               18.41 mW          12.11 mW          -6.30
Registers (sequential)                      8.18 mW           6.95 mW           -1.23
Logic (combinational)                       3.77 mW           3.52 mW           -0.25
SRAMs, with 2 mW each added                 54.90 mW          54.86 mW          -0.05
Outside the SRAMs                           30.36 mW          22.59 mW          -7.77
Internal / switching / leakage              49.93 / 8.94 /    42.88 / 8.09 /
                                            2.39 mW           2.47 mW
core_clk insertion, SS / FF / TT            334.0 / 248.5 /   316.4 / 222.8 /
                                            276.7 ps          255.4 ps
core_clk skew, SS / FF / TT                 74.5 / 69.4 /     69.1 / 60.9 /
                                            69.8 ps           63.6 ps
Worst hold at FF (sign-off)                 +5.8 ps           +10.5 ps
Worst setup at SS (sign-off)                +11.1 ps          +34.0 ps
Builder's tree buffers, core_clk            508, 10.73 mW     511, 5.68 mW
Leaf clock gates                            2,464, 3.99 mW    2,866, 5.20 mW
Leaf buffers                                609, 2.11 mW      295, 1.00 mW
Delay buffers of the closure rounds         936, 1.28 mW      2, 0.003 mW
Hold buffers (class)                        3,632, 0.13 mW    3,692, 0.12 mW
Read-capture registers                      1,968, 1.62 mW    1,968, 0.54 mW
Cells and taps, utilization                 12,895 um2,       12,441 um2,
                                            52.4%             50.6%
SLVT share (layout check)                   2.3%              3.6%
==========================================  ================  ================  ========

The saving is 7.8 mW, 9.2% of the total and 25.6% of the power outside the
SRAMs, 2.56 mW under the goal of 80.0 mW. Step 1 (the drivers) gave 5.1 mW
in the builder's buffers, and the tree that it left needed 2 delay buffers
in the closure rounds against the base's 936 (1.3 mW). Step 2 (the gates)
took 1.1 mW off the capture registers and 0.2 mW off the line buffer's
logic, and cost 1.2 mW in 402 more leaf clock gates, less 1.1 mW in 314
fewer leaf buffers. Utilization stays inside the band of 50 to 54%, 136 um2
above its floor. The SLVT share rose from 2.3% to 3.6%, inside its limit
of 35%.

9 Not run
=========

The sign-off command ran only its slack, electrical and power checks on
the final layout, and its clocks check on the first round's. No full
``make signoff-lp`` and no release run were made, since the electrical
check fails; the views, the LEF comparison, the one-page summary and the
own checks other than the clock report and the layout check (scan shift,
recursion reserve, abstract comparison) were not run on the final layout.
The port register window was judged by the clocks check on the first
round's layout only.

10 Picture
==========

``runs/l1_final.png``: the derivative's final layout after the second
closure round, drawn by ``make final-picture-lp`` (lanes in colour, macros
labelled, clock trunk in white).

