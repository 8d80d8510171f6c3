.. ==========================================================================
.. f17_eco.rst  Clip revision on the frozen base
.. ==========================================================================

=========================================
F17-ECO: clip revision on the frozen base
=========================================

1 Run
=====

The second revision was built by ``make eco-layout WORK=build/flow
NUM_CORES=14`` on F17's frozen base (record *F17: base rebuilt with the
fixed chain reorder*), in three attempts on the same start. The patched RTL
was synthesized with the base's settings (``eco_synth``, unchanged since
the trial), and ``eco/clip_eco.tcl`` copied its change into the base's
routed database.

2 First attempt: incremental routing
====================================

The ECO added 137 cells (35 of them registers), moved 225 loads to them,
swept 10 gates that the patch left without a load, and repaired hold on
the new paths with 22 buffers::

    [INFO FLW-2005] 137 cells added, 35 of them registers, 225 loads moved
    [INFO FLW-2006] 10 dead gates swept
    [INFO FLW-2015] 159 cells added in all, 10 removed
    [INFO FLW-2017] 2930 nets to route again, 4498 clock nets held

Each new register went onto the leaf clock net of its pipeline stage and
into the scan chain beside a register of that stage (FLW-2009, 35 lines).
With the new nets unwired, the recursion kept at least 143.0 ps of setup
at SS (lane 3) and the best stage at least 233.6 ps.

The detailed router, asked to route the changed nets and the nets of the
cells beside new cells, stopped in its third pass::

    [ERROR DRT-1231] Pin u_lane3/pick_low\[5\]$_DFF_P_/SI does not have access point

since the wires kept on the other nets held the access points that the pin
needed. The script was changed to route every signal net again from its
guides, as the base's closure rounds do, with the clock nets still held
(commit efbe8eb).

3 Second attempt: every signal net routed again
===============================================

The router then finished with 0 violations (88,531 nets, 19 min 04 s on
14 threads, peak 35.5 GB). The flow's report on the extraction and the
sign-off run beside the base's found the following misses:

* Pin slew up to 477.2 ps against 320 ps, on the loads of three new
  inverters (INVx1 with 19, 15 and 6 loads, one of them driving the clip
  enable across the die from the configuration crossing). The ECO had
  repaired its new nets without their wires: the script reads the base's
  extraction for the kept nets after the estimate, and reading a SPEF
  drops the estimate of every net that it does not name, so its own
  figures said 0 slew misses.
* Pin slew of 337.9 to 340.5 ps on the scan-enable inputs of lane 2's
  leaf clock gates and on one input buffer, nets that the new routing had
  made longer (313.5 ps at most on the base).
* Setup of -3.6 ps at SS into u_lane2/u_input_skid/out_data[73], a new
  register on the skid buffer's enable net.
* Two shorts in the sign-off command's routing and LVS groups, where a
  signal via had landed on a held clock wire (M2 near (51.3, 102.6) um and
  V2 near (52.5, 224.6) um). The held copy of a clock net leaves out its
  wire's patches, and the router placed pin access points under held
  wires.
* The frozen group listed the new input and crossing registers as clock
  tree changes, since five exceptions named them with ``?`` in place of
  the escaped brackets.

4 Closure round on the extraction
=================================

The ECO's routed database became a stage of its own (``eco_route``), and
the revision is one closure round on its extraction (commit c83a476, hold
margin 3 ps from commit 7efff03). In this round's mode
(``CLOSURE_CLOCK_MOVES = none``) no clock cell changes, and every clock net
is held through the reroute of the signal nets. The stage ``eco_route`` was
not run again for it: its script's only change since that run moved the
clock-holding procedures into ``flow/hold_clocks.tcl`` unchanged, and the
stage's content stamp was renewed by hand.

The round's log, the same in each attempt below::

    [INFO FLW-1002] after the clock moves: 68 pin slew misses; core_clk arrival 259.6 to 338.7 ps (79.1 ps) at SS, 178.7 to 252.5 ps (73.8 ps) at FF
    [INFO RSZ-0039] Resized 4 instances.
    [INFO RSZ-0038] Inserted 11 buffers in 9 nets.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-1001] after repair, slow: worst setup slack 37.0 ps, worst hold slack 29.7 ps
    [INFO FLW-1001] after repair, fast: worst setup slack 299.7 ps, worst hold slack 6.3 ps
    [INFO FLW-1002] after repair: 0 pin slew misses; core_clk arrival 259.6 to 338.7 ps (79.1 ps) at SS, 178.7 to 252.5 ps (73.8 ps) at FF
    [INFO FLW-1009] 88804 nets to route again, 4533 clock nets held

The four resized cells are the ECO's own (the three inverters and one
NAND2). The clock arrivals at SS moved from the base's 260.7 to 334.5 ps to
259.6 to 338.7 ps with the tree's cells unchanged. The new registers load
35 leaf nets, which were routed again, and the extraction of every other
clock net changes with the signal wires beside it. Which of the two moved
the latest pin was not traced.

The round was meant to end with a routing pass with every net in place, to
mend shorts at held clock wires. The attempts are listed below.

==========  ===========================================  ==============================================
Attempt     Last routing pass                            Outcome
==========  ===========================================  ==============================================
1           clock guides as release_net restores them    stopped with DRT-0218 on about 1,000 clock
                                                         nets; the routed result was lost
2           guides from a global route around the        every clock wire dropped (4,533 nets open in
            release and from a full global route         the sign-off LVS); the pass still stopped
                                                         with DRT-0218
3           clock guides cleared                         0 violations, then signal 11 in the router
==========  ===========================================  ==============================================

The main route of the third attempt ended with 0 violations (27 min 45 s
on 14 threads beside the base's release run, peak 35.8 GB). Its database
was kept ahead of the last pass (``6_0_closure_routed.odb``) and was
finished by hand with fill, power connection and a placement check
(``6_1_fill.odb``), which is what the script of commit b4dd18d, without
the last pass, writes. ``make eco-layout`` then ran the report and GDS
steps on it. The flow's final report reads +37.9 ps of setup at SS and
+5.6 ps of hold, 98,217 cells with taps (12,918.3 um2, 52.5%), and 4,533 of
4,533 clock nets with their wires.

5 Sign-off of the second revision
=================================

``scripts/signoff.sh eco`` ran from the project's checkout with the run's
folder as WORK (commit b4dd18d, 12 threads, from 06:44). The sign-off
command's groups are listed below.

==================  =======  ====================================================================
Group               Result   Detail
==================  =======  ====================================================================
frozen              pass     ports, pins, pin order, outline, placement, clock tree and M8 to M9
                             kept; the exceptions are the 35 new registers and the 10 swept gates
slack               pass     every corner and mode: setup +17.0 ps at SS, hold +6.3 ps at FF
electrical          fail     10 pins over the slew limit at SS, worst 331.6 ps at
                             u_lane1/u_gate_window/u_icg_leaf46/SE (320 ps allowed)
lvs                 fail     2 shorts: net11214 to u_lane0/u_gate_cost/u_icg_leafnet2119,
                             net11397 to u_lane3/u_gate_weight/u_icg_leafnet1424
routing             fail     433 corner-spacing markers on M2 to M6, each between a held clock
                             net and a signal net, and the 2 shorts
drc                 fail     M2.S.6 35, M3.S.6 117, M4.S.2 18, M5.S.2 8 markers
equiv               fail     225 of 13,221 registers' next states differ from the patched
                             synthesis; 54 registers of the final netlist have no partner
rtl                 fail     1 of 13,550 registers differs from the patched RTL:
                             u_config_crossing.holding[182]
gatesim             fail     12 of 24 items: every run of the final netlist fails (clipped
                             pixels leave with data), every run of the patched synthesis passes
mutants, coverage   pass     of the patched testbench
==================  =======  ====================================================================

Power and IR drop were not measured, since the workload fails on the final
netlist, and the faults group could not judge ``scan_swap``, whose check
already fails on the clean copy. The other four planted faults failed
their checks. The run ended::

    SIGNOFF FAIL depth_completion-eco (not signed off): 20 passed; failed: gatesim, equiv, rtl, routing, power, ir, drc, lvs, electrical, faults

Its figures went to runs/signoff.csv (``--record``): setup +17.0 ps at SS
(func), hold +6.3 ps at FF, 91,509 placed cells, 12,722.7 um2 of cell area
without taps.

The own checks beside it: the ECO comparison passed (182 changes: 171 cells
added, 10 removed, 1 resized, against 250; macros, 671 pins and both
special nets unchanged; 4,533 clock nets with their drivers, loads and
wires unchanged, 35 leaf nets routed again for their new flops; 35 new scan
flops all on chains, no base flop off its chain). The clock report passed
(338.2 ps of insertion at SS, skew 78.6 ps at SS, 73.2 ps at FF and 73.5
ps at TT, within 350 and 80 ps), the layout check passed (52.5%, SLVT
2.3%), and the reset simulation on the patched RTL passed 226 of 226. The
scan shift check failed on 13 of 16 chains, whose lengths differ from the
check's equal split of 854 flops (851 to 856): the ECO puts its flops on
the chains of their stages, and the check's model holds only for the
base's stitcher.

The holding register of the clip enable, u_config_crossing/holding[182],
is the one register that differs from the RTL, and a clip enable that does
not reach the lanes would make every clipped pixel leave with data, as the
gate-level runs show. The ECO's own netlist comparison, by random
simulation between the patched synthesis and the database, did not find
it. The cause was not traced in this run.

6 Not run or not checked
========================

* The second revision is not signed off, and ``signoff run --release`` was
  not run on it.
* A closure round that repairs slew to 90% of the limit was started on
  ``eco_route`` and stopped before its detailed route, once the shorts,
  the spacing markers and the function were found to fail regardless. Its
  repair took 43 cells added or resized.
* Routing only the changed nets, with the nets at a pin that stops the
  router with DRT-1231 routed again as well, was not tried after the first
  attempt.
* The cause of the holding register's difference was not traced.
* The one-page summary of the second revision was not generated:
  ``make_summary.py`` stopped with ``sign-off report has no item ir
  drop/VDD``, since the ir group could not run.
