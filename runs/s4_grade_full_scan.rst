.. ==========================================================================
.. s4_grade_full_scan.rst  1.0 GHz grade laid out again with full scan
.. ==========================================================================

================================================
S4: 1.0 GHz grade laid out again with full scan
================================================

1 Run
=====

The grade runs the base's RTL at 1.000 ns on the released outline. With
the core reset repair and full scan in the RTL (commit 9f130a2), it was
laid out again from an empty grade build, stage by stage in one working
session, with the grade's flow files as released (``flow/1ghz/``). The
first stages ran from the checkout of commit c757771 and the later ones
from commits up to 1387ca3, which change none of the files that the
grade's stage stamps hash. Every stage read core_clk's period back from the SDC that it
wrote (1000 ps every time).

=================================================  ==========  =======  ===========
Stage                                              Time        Threads  Peak memory
=================================================  ==========  =======  ===========
Synthesis                                          2 min       7        0.9 GB
Floorplan                                          3 min       7        1.1 GB
Placement (global, resize, detailed)               11 min      7        2.0 GB
Tree, with the grade's tree hook and hold repair   12 min      7        2.1 GB
Global route with repair                           10 min      12       3.1 GB
Detailed route                                     38 min      12       31.9 GB
Fill, final report and GDS                         7 min       4        3.4 GB
Closure round 1, with its final report             42 min      12       about 33 GB
Closure round 2, final report and GDS              36 min      12       about 33 GB
=================================================  ==========  =======  ===========

The stages up to the tree ran beside the clip revision's first sign-off
run on eight threads, the final report beside the clip revision's
threshold swap, and the first closure round beside CI at low priority.
The rounds' peaks are the detailed router's, read from its progress lines.

2 Stages
========

- **Tree.** The hook built 2,415 leaf gates and 604 leaf buffers over
  12,795 registers, balanced to a spread of 68.8 ps on the placement
  estimate, and moved one port register
  (``u_lane3/u_output_skid/in_ready_reg``) to a nearer leaf stage. The
  repair ended at +10.2 ps of setup on the estimate and added 6,108 hold
  buffers (hold margin 20 ps).
- **Port register window.** ``make port-window`` read the tree stage's
  database on its placement estimate (837 registers on stream and scan
  port paths against the mean of 12,807 core_clk register clock pins).
  The window is 50 ps at 1.000 ns.

  ======  ============  =================  ===============
  Corner  Mean arrival  Earliest register  Latest register
  ======  ============  =================  ===============
  SS      295.3 ps      -24.6 ps           +38.8 ps
  FF      208.4 ps      -24.8 ps           +32.5 ps
  ======  ============  =================  ===============

  S1 read -20.0 to +43.5 ps at SS in the same way, and run S3 (the
  grade's tree stage on the RTL of the core reset repair, not taken
  further and superseded by this run) -24.3 to +42.1 ps.
- **Global route.** 0 overflow, 22.66% of the resources in use and
  743.8 mm of wire; M3 was the fullest layer at 45.02%. The repair
  buffered 13 nets for slew (23 buffers), ended at +9.9 ps of setup on
  its estimate, and added 112 hold buffers.
- **Detailed route.** 0 violations, 593.1 mm of wire.
- **Final report.** The flow's final report (one session with several
  corners, not the sign-off's timing) reads +27.86 ps of worst setup
  slack and no negative slack.
- **Closure rounds.** The rounds run the released ``flow/closure.tcl`` as
  an edited copy that sources the grade's flow constraints; the first may
  move any clock cell, the second only by threshold swaps with a hold
  margin of 10 ps. Their log lines before and after repair::

      round 1, before: setup +29.7 ps SS, hold -14.0 ps FF; core_clk spread 88.6 ps at SS, 86.7 ps at FF; 124 pin slew misses
      round 1, after:  setup +17.4 ps SS, hold +5.0 ps FF;  core_clk spread 71.7 ps at SS, 72.9 ps at FF; 3 pin slew misses
      round 2, before: setup -26.8 ps SS, hold -2.2 ps FF;  core_clk spread 77.7 ps at SS, 75.9 ps at FF; 15 pin slew misses
      round 2, after:  setup +6.0 ps SS, hold +10.0 ps FF;  core_clk spread 77.7 ps at SS, 75.9 ps at FF; 2 pin slew misses

  The first round put 1,034 delay buffers ahead of early leaf stages and
  moved 38 late stages after 40 tail rounds, split 4 nets over 97% of the
  slew limit behind 12 buffers, and added or resized 1,391 cells (S2:
  47). The second moved no clock cell and added or resized 185 cells.
  Both detailed routes ended with 0 violations. The flow's final reports
  read +8.82 ps and +5.29 ps of worst setup slack (S2: +18.13 and
  +17.44 ps). The routed tree spread more than S2's (88.6 against 83.7 ps
  at SS before the first round), which is where the delay buffers and the
  setup they cost come from.

3 Sign-off
==========

``make signoff-1ghz NUM_CORES=14`` ran from the checkout at commit 4d46bff
from 03:05 UTC. It wrote the grade's design file and views, compared the
feed points of its floorplan with the committed file, and ran
``scripts/signoff.sh 1ghz``. Before it, ``make abstract-reference`` found
that the committed dump of the base's pins (F17's) no longer matched the
base of the present RTL; the grade's final database has exactly F19's
outline and pin shapes, and the dump was written again from F19 (commit
4d46bff).

The slack group passed (42 of 42 items). The electrical group **failed**:
63 pins over the 320 ps slew limit at SS, 55 at TT and 78 at FF, the worst
``u_lane2/u_gate_weight/u_icg_leaf763/SE`` at 364.8 ps at SS and 381.9 ps
at FF. All of them are scan-enable pins of leaf clock gates (in lanes 1,
2 and 3 and the east exchange FIFOs) and one repair buffer on that
distribution (``wire14145/A``). The second round read only 2 pin slew
misses after its repair, and it put no buffer on the three nets that it
found over 90% of the limit; the split passes over a net of fewer than
four loads and one that it cannot find by name, and which of the two
applied here was not read. The round then routed every signal net again,
and the final extraction shows the scan-enable nets over the limit; how
much of that comes from longer wires and how much from the round's
estimate was not measured. The
grade is therefore **not signed off**. This is the failure that the clip
revision's last stage guards against by splitting, on the extraction of
the round's route, every net with a pin over 95% of the limit and
routing again (``flow/slew_split.tcl``, ``flow/route_obstructed.tcl``);
the grade has no such stage.

The groups that had ended when this record was written are below; the
run was still in its planted-fault group, and the own checks (scan
shift, clock report, layout check, reset simulation, abstract
comparison) had not started. Their results are not recorded here.

=============  =========  ==========================================================
Group          Result     Detail
=============  =========  ==========================================================
slack          pass       setup +5.3 ps at SS, hold +8.8 ps at FF (func); shift
                          setup +647.3 ps at SS
electrical     fail       63 pins over 320 ps at SS, 78 at FF (above)
clocks         pass       16 of 16, port registers inside the 50 ps window
equiv          pass       6 of 6 against the grade's synthesized netlist
routing, lvs   pass       6 of 6 and 7 of 7
drc            pass       3 of 3
rtl, gatesim   pass       7 of 7 against the RTL, 24 of 24 gate-level runs
ir, goals      pass       2 of 2 and 2 of 2
power          pass       4 of 4
lock, design,  pass       the lock 3 of 3, the bench 16 of 16, mutants 2 of 2,
bench, others             and the placement, size, structure, grid, coverage,
                          macros, crossings, parasitics, corners, exceptions,
                          constrained and sdc groups
=============  =========  ==========================================================

4 Last stage on S4's database
=============================

The three nets behind the slew misses of section 3 (``net21952``,
``net21956`` and ``net21960``, 83 to 86 scan-enable pins of leaf clock
gates each, driven by BUFx16f repeaters ``wire219xx``) were new in the
second closure round: its repair buffered the scan-enable distribution
again and judged the new nets without their wires. The drivers' own
output slew was 31 ps, so the wire sets the slew. FF reads about 5% more
than SS on these nets, since the SE pins load more at FF. Between the two
rounds' final extractions, the nets that both rounds kept changed their
slew at FF by -8% to +9% (one net, ``net13583``, by +22%).

The grade's last stage (variant ``1ghz_slew``, ``make slew-1ghz``, commit
585506c) was written on S4's routed database of the second closure round
and run on it at 14 threads. The trials on the way are given first.

=======================================  ==================================================
Trial                                    Result
=======================================  ==================================================
Split the nets over the limit, then      Stopped three times by the detailed router
route the changed nets alone, with       (DRT-1231, no access point) on pins of scan
every other wire kept as a wire          flops away from the new buffers:
                                         ``u_config_crossing/config_core[111]$_SDFFE_PP0P_/SE``
                                         (225 nets left dirty), ``u_lane0/weight_tag[62]$_DFF_P_/SI``
                                         (783 dirty nets, 387 of them scan-enable nets) and
                                         ``u_lane3/pick_left[35]$_DFF_P_/SE``; routing only
                                         three nets stopped again on
                                         ``u_lane3/weight_tag[18]$_DFF_P_/SE``. The router rips
                                         up kept wires that it meets and then needs their pins,
                                         so this form is not used.
Split, then route every signal net       6 pins over the slew limit after the route
again with only the clock nets held      (``input286/A`` at 347.2 ps at worst, the pins of
as routing obstructions                  ``u_lane1/_00330_`` at 336 ps, ``input326/A``), and the
                                         flow's final report read -6.88 ps of setup on a cost
                                         path to ``u_lane0/weight_pair[9]``. Dropped.
Split, then route every signal net       Kept as the stage (below).
again with the clock nets and the
nets of little slack or slew held
=======================================  ==================================================

The stage as committed read the round's final extraction at SS and FF.
Ten signal nets had a pin over 85% of the limit; eight were split behind
42 BUFx4 buffers, and two nets of three loads each were not split. The
message that counts the split nets (FLW-4126) counts those two as well,
and the stage counts them as changed, so their wires were routed again
instead of being kept; this fault of ``flow/1ghz/slew_route.tcl`` is
described in ``flow/1ghz/slew_mend.tcl`` and is not mended. 4,582 clock
nets and 2,668 signal nets kept their wires as obstructions (the worst
paths of 79 endpoints under 50 ps of setup at SS and 1,227 under 20 ps of
hold at FF, and the nets over 70% of the limit), and 88,014 nets were
routed again. The detailed route took 33 min at 14 threads with a peak of
39.2 GB and left one marker (below). One net of the two that were not
split, ``u_lane1/_00330_``, then read 335.4 ps at its driver, and the
mend step swapped that driver, ``u_lane1/cost_upper[47]$_SDFF_PP1_``,
from SDFHx1 RVT to LVT: 272.7 ps, with 70.6 ps of hold through it at FF.
The flow's final report of the variant read +1.85 ps of worst setup slack
and no setup, hold or slew violation; the ports ``s_axis2_tdata[42]`` and
``[70]`` read over 95% of the limit and under 320 ps.

The route left one end-of-line keep-out marker (Lef58EolKeepOut) on M3
at (107.370, 185.132) um, between ``u_lane1/u_output_skid/_096_`` and a
held wire. It is listed and not mended.

A ``make signoff-1ghz NUM_CORES=14`` run on this database at commit
585506c wrote the grade's figures into ``runs/signoff.csv`` (setup
+1.85 ps at SS, hold +8.2 ps at FF), but the working session ended before
its verdict and own checks were read, and the build was lost with the
machine. That run is not counted. The grade is laid out again from an empty
build with the committed stage as run S5 (*S5: 1.0 GHz grade rebuilt
from empty with its last stage*).

5 Not run
=========

- The stage's trials and the stage itself ran on S4's database in one
  working session; none of them was taken through a sign-off run to its
  end on that database.

6 Picture
=========

``runs/s4_final.png``: the grade's layout after its second closure round,
drawn by ``flow/picture.tcl`` from ``1ghz_closure/6_final.odb``, ahead of
the last stage.
