.. ==========================================================================
.. f15_trunk_and_chains.rst  Clock trunk on M6 and M7, chains by leaf stage
.. ==========================================================================

===================================================
F15: clock trunk on M6 and M7, chains by leaf stage
===================================================

1 Run
=====

A clean clone of commit d98f278 took F14's synthesis, floorplan and
placement (content stamps unchanged) and ran ``make closure WORK=build/flow
NUM_CORES=10`` from the tree stage, on the F14 outline. Two starts were
stopped: the first at the tree stage on a Tcl name clash in the new chain
reorder (fixed in 066b288), the second at global routing once its layer
table showed the clock still on M4 and M5. The clock layer range is stored
at the floorplan stage, so the range that cts.mk sets was never read; it is
set again at global routing since commit a2ac79f. The third start, on
commit 5c61429, ran the tree stage again and routed. After the first
closure round the run was stopped, because its cell area asked for a new
outline (section 5), which run F16 carries.

The flow differs from F14's in four ways (specification, sections 10.1,
10.5 and 10.6):

* Every clock net that drives no register routes on M6 and M7, and the
  tree is estimated on M6.
* A leaf net takes at most two balance moves over all rounds.
* After the tree each scan chain keeps its flops and ends and is taken one
  leaf stage at a time.
* Hold repair after global routing has no margin, and the closure rounds
  read the extraction once per corner.

2 Clock tree
============

F14's latest register (u_lane3/cost_upper[55], 352.2 ps at SS in its clock
report) sat at the end of about 95 ps of wire on each of its launch and
capture paths, on nets of M4 and M5 between the builder's levels. The
timing report of F14's layout at SS, from its own extraction::

    clknet_3_1_0_core_clk (net)   82.5 ps slew    22.9 ps wire
    clknet_leaf_14_core_clk (net) 117.8 ps slew   34.8 ps wire  (12 loads)
    core_clk_root11117 (net)       64.5 ps slew   20.6 ps wire

The layer table after global routing shows the tree moved up (F14 left,
F15 right)::

    M4   18.20%   16.47%
    M5   19.86%   17.14%
    M6   10.63%   11.42%
    M7    1.22%    2.89%

The closure round's read of the routed base, with the extraction per
corner, in ps::

    F14  core_clk arrival 263.7 to 353.7 ps (90.0 ps) at SS, 178.7 to 255.3 ps (76.6 ps) at FF
    F15  core_clk arrival 243.2 to 316.6 ps (73.5 ps) at SS, 165.1 to 232.1 ps (67.0 ps) at FF

The latest register now arrives 37 ps earlier at SS before any ECO move,
and the spread is 16.5 ps narrower. The tree stage's estimate kept a
spread of 52.2 ps after the balance rounds (F14: 37.4 ps), since a leaf
net no longer takes new stages in every round.

3 Hold buffers
==============

The report ``flow/hold_report.tcl`` classes every hold buffer by the pins
that its chain reaches, then removes the buffers and counts the endpoints
under the tree stage's 20 ps of hold margin at each corner, on the tree
stage's database (placement estimate). A scan-in pin is timed in shift
mode, every other class in func.

=====================================  =========  =========
Class                                  F14        F15
=====================================  =========  =========
Buffers to scan-in pins only           6,904      2,166
Buffers to scan-in pins and logic      2,970      638
Buffers to logic only                  2,114      2,273
Buffers to macro inputs                412        405
Buffers to register data pins          369        147
Other                                  34         12
All, named hold* in the database       12,803     5,641
Hold repair's own count (RSZ-0032)     12,399     4,950
=====================================  =========  =========

The endpoints under 20 ps without the buffers:

=====================================  =========  =========
Endpoint class and corner              F14        F15
=====================================  =========  =========
Scan-in, FF (shift mode)               6,321      2,230
Register data, FF (func)               1,369      1,015
Macro inputs, FF (func)                1,038      991
Scan-in, SS (shift mode)               114        5
Register data, SS (func)               265        303
Macro inputs, SS (func)                3          5
=====================================  =========  =========

The chain reorder took the hops between leaf stages from 9,878 to 4,192
(13,164 scan flops), about one hop a stage and chain. The scan-in class
stays the largest, at those hops. Register data and macro inputs are the
func classes, and the macro inputs need 50 ps of hold by their Liberty.

After global routing, hold repair without margin added 3 buffers (F14:
1,698 with 20 ps). The routed base then read -4.6 ps of hold at FF, which
the closure rounds mend on the extraction.

4 Base layout
=============

======================================  ======================  ======================
Figure                                  F14                     F15
======================================  ======================  ======================
Global route                            0 overflow, 750.6 mm    0 overflow, 736.9 mm
Detailed route                          0 violations, 26 min    0 violations, 30 min
                                        47 s on 14 threads      28 s on 10 threads,
                                                                peak 30.7 GB
Setup at SS (closure round's read)      +8.2 ps                 +34.9 ps
Hold at FF (closure round's read)       -1.5 ps                 -4.6 ps
Pin slew misses                         28                      52
Cells (no taps or macros)               98,728                  89,950
Cells and taps, area                    13,425.5 um2            12,797.8 um2
Utilization                             52.1%                   49.7%
Flow's power estimate at SS             172.3 mW                167.6 mW
Flow's worst drop, VDD and VSS          9.00 and 9.08 mV        6.87 and 8.01 mV
======================================  ======================  ======================

The figures are the flow's final report on the base layout, before the
closure rounds; the power and drop are the flow's own estimates with its
default activity and supplies, not sign-off's.

5 Outcome
=========

The latest clock arrival and the spread are inside the targets before any
closure move (316.6 ps against 340 ps, 73.5 ps against 75 ps at SS), and
the hold buffers fell by 7,449 after the tree and by 1,695 after global
routing. Setup gained 26.7 ps, mostly on the paths from the input stream
ports, which now see the earlier capture clock less (the global route's
repair started at -18.6 ps against its 10 ps margin on
u_lane0/u_input_skid/spare_data[45]).

With 12,798 um2 of cells and taps the base fills 49.7% of the F14 core
outside the macros, under the 51% at which the outline is derived again
at 52% (specification, section 10.1). F16 runs on that outline.

F15's layout carries the chain reorder's fault that F16's sign-off found
(F16 record, section 5), so its function was never right; its clock,
timing and hold figures stand.

The first closure round made 137 stage moves in four passes, added 7
delay buffers and retapped one stage, and read 248.3 to 316.6 ps at SS and 166.9 to 231.7 ps
at FF after its moves, with 122 cells added or resized in all. Its routed
result was not carried further.
