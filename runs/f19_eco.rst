.. ==========================================================================
.. f19_eco.rst  Clip revision on the base with full scan
.. ==========================================================================

==================================================
F19-ECO: clip revision on the base with full scan
==================================================

1 Run
=====

The clip revision is the functional ECO of ``eco/`` on the base's routed
database. With the base laid out again as run F19 (record *F19: base laid
out again with full scan*), ``make eco-synth`` and then ``make eco-layout
NUM_CORES=12`` ran from commit 9f130a2, the second from 18:08 UTC, beside
the mutant proofs on three cores. The ECO files are those of release 1.0;
the patched RTL is ``eco/rtl.patch`` on the present RTL.

==============================================  ==========  =======  ==========
Stage                                           Time        Threads  Peak
==============================================  ==========  =======  ==========
``eco_route``: ECO, repair, route of every      44 min      12       35.2 GB
signal net around the held tree, report
Closure round on its extraction, route          36 min      12       34.7 GB
Last stage: split, clearance, route with the    41 min      12       36.6 GB
clock nets as obstructions, report and GDS
==============================================  ==========  =======  ==========

2 Stages
========

- **ECO.** The ECO added 163 cells, 35 of them registers, and moved 225
  loads; two placement rounds left 0 of 163 cells too close to a clock
  wire, each at most 20.9 um from its plan. With the new nets on the
  global route the lanes' recursion reads +127.9 ps (lane 3) to
  +227.1 ps of setup slack at SS, and the design +9.2 ps of setup at SS
  and +0.5 ps of hold at FF. With the hold repair, 197 cells were added in
  all and 8 removed. The detailed route took 28 min and ended with 0
  violations.
- **Closure round.** On the eco_route extraction the round read -97.0 ps
  of setup at SS, -0.9 ps of hold at FF and 56 pin slew misses, with the
  tree at 70.4 ps of spread at SS. Its repair, at 90% of the slew limit
  and with a hold margin of 3 ps, split 4 nets behind 5 buffers, added or
  resized 30 cells, and read +8.7 ps of setup at SS, +3.1 ps of hold at FF
  and 0 slew misses on its estimate. 89,311 nets were routed again around
  4,394 held clock nets with 18,804 patches; the detailed route took
  28 min and ended with 0 violations.
- **Last stage.** On the round's extraction no instance pin was over
  95% of the slew limit; one output port (``m_axis0_tdata[29]``) was, and
  a port is not split. None of the 91,912 cells was too close to a clock
  wire. It routed 89,379 nets with 4,394 clock nets held as 280,597
  obstructions; the detailed route took 29 min and ended with 0
  violations. The flow's final report (``6_finish.rpt``, one session with
  several corners, not the sign-off's timing) reads a worst setup slack
  of -9.61 ps and a total of -15.07 ps, which the sign-off run has still
  to judge.

3 Not run
=========

The revision's hand-off views, its sign-off run (``make signoff-eco``),
the ECO comparison that gives the change count sign-off judges (at most
250; the stages above add 197 and 30 and remove 8), and the revision's
summary are still to run, since a sign-off run does not fit beside a
detailed route and the working session ended first. ``make signoff-eco``
starts from the final database of this run.
