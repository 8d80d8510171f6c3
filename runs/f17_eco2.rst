.. ==========================================================================
.. f17_eco2.rst  Clip revision rebuilt with the function fixed
.. ==========================================================================

=======================================================
F17-ECO2: clip revision rebuilt with the function fixed
=======================================================

1 Run
=====

The second revision was built again on F17's frozen base (record *F17:
base rebuilt with the fixed chain reorder*) by ``make eco-layout
WORK=build/flow NUM_CORES=12``, from the same patched synthesis
(``eco_synth``) as run F17-ECO. The base was not touched: its content
stamp was renewed by hand after the changes to ``flow/closure.tcl`` and
``flow/hold_clocks.tcl`` below, which alter only the second revision's
mode of the closure round (``CLOSURE_CLOCK_MOVES = none``) and the
procedures that hold the clock nets, neither of which the base's rounds
run.

2 Function
==========

Sign-off of F17-ECO found ``u_config_crossing/holding[182]`` different
from the patched RTL. Its load enable (a write of CONTROL while the
crossing is idle) never rose under the 65,536 random patterns of
``netlist_diff.py``, which took its all-zero word for a constant and
tied the enable to a TIELO net (``net16``), so the clip enable never
loaded. A word of all zeros or all ones now stands for a constant only
when no register, port or macro output lies behind it (commit 2f8e6b2).
The patch then copies the enable's cone and adds 143 cells (137 before).

The trial of the change (``make eco-trial``, placed and globally routed)
was checked with the sign-off command before any routing, in a scratch
configuration that names the trial's database:

=========  =======  ==============================================================
Group      Result   Detail
=========  =======  ==============================================================
equiv      pass     the trial netlist against the patched synthesis
rtl        pass     against the patched RTL; 2 of 41,989 compare points
                    (holding[32] and holding[33]) rest on 20,000 random cycles
gatesim    pass     24 of 24: the 12 runs on the patched synthesis and on the
                    trial netlist
=========  =======  ==============================================================

3 Routing at the held clock tree
================================

All 590 routing markers of F17-ECO lay between a signal net and a clock
net that the route had held as special wires. About 250 of them were at
RECT patches of the clock wires, which the held copies lacked since the
wire path iterator leaves patches out, and the rest were corner and
end-of-line spacing that the router does not check against held wires. A
second routing pass from F17-ECO's wires with the tree held again reported
0 violations, and sign-off's routing check on its result still found the
same 590 markers.

The held copies now carry their patches, read from a DEF of the block
(``flow/held_patches.tcl``, 19,005 patches on 4,533 clock nets, commit
f967df4). A stage after the closure round, ``flow/held_route.sh``, checks
the die in six strips with every net in place (about 16 GB and one
minute a strip, against 35 GB for the whole die at once), routes the
signal nets at markers between two nets again around the held tree, and
checks again. Routed again plainly, the nets came back to the same places:
234 of the 247 markers of the second check lay where the first check had
found them, on the same net pairs, the two shorts among them. The mend
therefore blocks each marker box of the first check, grown by 20 nm, while
it routes (commit 310ec28). It runs once (commit 94da089).

4 Layout stages
===============

The stage ``eco_route`` copied the patch in, placed it and routed every
signal net again around the held tree (12 threads, 28 min 12 s in the
detailed router, peak 34.6 GB, 0 violations)::

    [INFO FLW-2005] 143 cells added, 35 of them registers, 225 loads moved
    [INFO FLW-2006] 10 dead gates swept
    [INFO FLW-2015] 165 cells added in all, 10 removed
    [INFO FLW-2017] 88528 nets to route again, 4498 clock nets held

The closure round on its extraction repaired slew to 90% of the limit
(36 buffers on 24 nets and 4 resized cells), setup (one threshold swap)
and hold (one buffer), and routed every signal net again with the 4,533
clock nets held with their patches (22 min 38 s, peak 34.7 GB, 0
violations)::

    [INFO FLW-1001] before the ECO, slow: worst setup slack -2.4 ps, worst hold slack 30.2 ps
    [INFO FLW-1002] before the ECO: 65 pin slew misses; core_clk arrival 259.8 to 338.3 ps (78.5 ps) at SS, 178.9 to 252.0 ps (73.1 ps) at FF
    [INFO FLW-1001] after repair, slow: worst setup slack 27.8 ps, worst hold slack 30.2 ps
    [INFO FLW-1001] after repair, fast: worst setup slack 298.5 ps, worst hold slack 6.3 ps
    [INFO FLW-1008] 41 cells added or resized
    [INFO FLW-1009] 88795 nets to route again, 4533 clock nets held with 19005 patches

The held-route stage then ran on the round's database. Its first check
found 443 markers between two nets (417 corner spacing, 23 end-of-line
keep-out, 2 shorts, 1 metal spacing) and 434 signal nets at them. Its mends are listed
below.

=================  ==========================================  ==========================================
Mend               Router                                      Outcome
=================  ==========================================  ==========================================
plain              434 nets, 3,074 violations in the first     0 violations; the next check found 247
                   pass, 0 after the fourth                    markers, 234 of them at the same places
400 boxes blocked  the same nets, 3,508 violations in the      stopped with DRT-1231 at
                   first pass, 496 in the second               ``u_lane0/delta_tag[24]/SI``
400 boxes blocked  that pin's net added                        12 to 20 violations from the sixth pass
                                                               on, then DRT-1231 at
                                                               ``u_lane1/window_clip/D`` in the 14th
=================  ==========================================  ==========================================

The stage was stopped there and taken out of the revision's flow (commit
e20f2aa): the closure round writes the revision's ``6_1_fill.odb`` again,
and ``make eco-held`` keeps the stage as a trial. The round's database was
renamed to that file rather than routed again, and the content stamps of
the base's closure and of the round were renewed by hand after a change
of comments in ``flow/closure.tcl``. ``make eco-layout`` then ran the
report and GDS steps.

5 Sign-off of the second revision
=================================

``scripts/signoff.sh eco`` ran from a fresh clone of commit 62ad08b, beside
the base's run (7 threads). The sign-off command's groups are listed below.

==================  =======  ====================================================================
Group               Result   Detail
==================  =======  ====================================================================
equiv               pass     the final netlist against the patched synthesis
rtl                 pass     the final netlist against the patched RTL
gatesim             pass     24 of 24: every run on the patched synthesis and the final netlist
power, ir           pass     85.99 mW at SS on the workload; IR drop 2.20% on VDD and 1.93% on VSS
slack               pass     every corner and mode: setup +14.8 ps at SS, hold +6.2 ps at FF
frozen              pass     ports, pins, pin order, outline, placement, clock tree and M8 to M9
                             kept; the exceptions are the 35 new registers and the 10 swept gates
faults              pass     5 of 5 planted faults fail their checks, scan_swap included
electrical          open     11 pins over the slew limit at SS, worst 339.5 ps at
                             u_lane1/u_gate_window/u_icg_leaf46/SE (320 ps allowed), 10 at TT,
                             11 at FF
routing             open     339 markers, each between a held clock net and a signal net: 333
                             corner spacing on M2 to M4, 3 end-of-line keep-out, 1 metal
                             spacing, 2 shorts
lvs                 open     the same 2 shorts as F17-ECO: net11214 to
                             u_lane0/u_gate_cost/u_icg_leafnet2119, net11397 to
                             u_lane3/u_gate_weight/u_icg_leafnet1424
drc                 open     M2.S.6 33 and M3.S.6 104 markers on the deck's windows (F17-ECO:
                             178 of M2.S.6, M3.S.6, M4.S.2 and M5.S.2)
==================  =======  ====================================================================

The run ended::

    SIGNOFF OPEN depth_completion-eco (not signed off): 26 passed; open: routing, drc, lvs, electrical; not applicable: antenna, rebuilt, levels, record

Its figures went to ``runs/signoff.csv`` (``--record``).

6 Own checks
============

Every own check passed beside the sign-off run. The ECO comparison counted
213 changes (202 cells added, 10 removed, 1 resized) against 250, kept the
macros, the 671 pins and both special nets, and found 4,533 clock nets
with their drivers, loads and wires unchanged, 35 leaf nets routed again
for their new flops, and every new flop on a chain::

    eco_compare: cells 202 added, 10 removed, 0 moved, 1 resized: 213 changed (limit 250)
    eco_compare: clock nets 4533, new or gone 0, other driver 0, other loads 0, other wires 0, leaf nets routed again for new flops 35
    eco_compare: PASS

The scan shift check, with the ECO's list of new flops (``--added``),
shifted 889 bits through all 16 chains (851 to 856 flops on core_clk, 389
on HCLK). The clock report passed at every corner and mode (338.9 ps of
insertion at SS, skew 79.2 ps at SS, 73.6 ps at FF and 74.2 ps at TT,
within 350 and 80 ps), the layout check passed (52.5%, SLVT 2.3%), and the
reset simulation on the patched RTL passed.

The picture of the second revision is ``runs/f17e2_final.png``.

7 Not run or not checked
========================

* The second revision is not signed off, and ``signoff run --release`` was
  not run on it.
* The slew at lane 1's scan-enable pins was not mended. The closure round
  repairs on the eco_route stage's extraction and then routes every signal
  net again, which took those pins from 313.5 ps on the base to 339.5 ps.
  Repairing after the round's own route, or routing only the changed nets,
  was not tried.
* The two shorts were not traced: the signal wires lie on M2 over held
  clock wires whose held copies hold those shapes, at the same two places
  in every routing of the second revision so far.
* The held-route stage was not run to its end, and its blocked mend was
  not tried with fewer router passes or with the nets at the failing pins
  routed from the start.
* The eco revision's global-route congestion in its one-page summary is the
  base's (run F17): the ECO routes incrementally and prints no congestion
  report.
