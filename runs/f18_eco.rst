.. ==========================================================================
.. f18_eco.rst  Clip revision on the base with the core reset repair
.. ==========================================================================

==============================================================
F18-ECO: clip revision on the base with the core reset repair
==============================================================

1 Run
=====

The clip revision is the functional ECO of ``eco/`` on the base's routed
database. With the base laid out again as run F18 (record *F18: base laid
out again with the core reset repair*), ``make eco-layout NUM_CORES=12``
ran from commit 31804ab from 01:33 UTC. The ECO files are those of release
1.0; the patched RTL is ``eco/rtl.patch`` on the repaired RTL, and its
synthesis (``eco_synth``) was made from it with the base's settings in
the session before. The stages ran beside the base's own checks and a CI
run, at low priority.

==============================================  ==========  =======  ==========
Stage                                           Time        Threads  Peak
==============================================  ==========  =======  ==========
``eco_route``: ECO, repair, route of every      1 h 14 min  12       34.5 GB
signal net around the held tree, report
Closure round on its extraction, route          1 h 12 min  12       34.3 GB
Last stage: split, clearance, route with the    stopped     12       --
clock nets as obstructions, report and GDS      after 32
                                                min
==============================================  ==========  =======  ==========

The last stage was stopped at 04:32 UTC in the first pass of its detailed
route, so that the base's sign-off could run within the working session:
no sign-off runs beside a detailed route, since each needs about 18 and
35 GB of the machine's 47 GB. The round's database
(``eco/6_0_round.odb``) is kept, and ``make eco-layout`` starts again
from the last stage.

2 Stages
========

- **eco_route.** ``scripts/eco_compare/netlist_diff.py`` found 225 loads
  that changed, each by a moved pin in its cone, and 151 cells to add,
  35 of them registers. The ECO swept 8 dead gates. Five new scan flops
  were too close to a clock wire on their first site (SE rail or
  obstruction on M2), and each moved once; none was too close after the
  second pass. The 151 new cells lie at most 18.3 um from their plan.
  Unwired, the new nets left -30.4 ps of hold at FF, and the hold
  repair inserted 17 buffers, so 168 cells were added in all and 8
  removed. With the new nets on the global route, the lanes' recursion
  reads +94.7 ps (lane 2) to +300.1 ps of setup slack at SS, and the
  design +39.7 ps of setup at SS and +1.0 ps of hold at FF. 87,933 nets were
  routed again with 3,564 clock nets held; the detailed route took
  51 min 42 s.
- **Closure round.** On the eco_route extraction the round read +9.8 ps
  of setup at SS, +7.1 ps of hold at FF and 37 pin slew misses. At 90% of
  the limit the repair buffered 10 nets with 10 buffers; none of the 4
  nets over 90% after it had a group to split. It added or resized 12
  cells (two new NAND2 and INV cells resized) and left 0 slew misses on its
  estimate, with the same slack. 88,215 nets were routed again around
  3,598 held clock nets with 18,152 patches; the detailed route took
  57 min 43 s and ended with 0 violations.
- **Last stage.** On the round's extraction no net was over 95% of the
  slew limit on an instance pin; two output ports (``m_axis0_tuser`` and
  ``scan_out[6]``) were, and a port is not split. None of the 89,987
  cells was too close to a clock wire. It routed 88,235 nets with 3,598
  clock nets held as 268,876 obstructions. Its detailed route was
  stopped at 10% of its first pass (20,167 violations, as the passes of
  the earlier stages began).

3 Not run
=========

The clip revision is not laid out to the end and not signed off. Its last
stage, the flow's report and GDS, the hand-off views, the sign-off run,
the ECO comparison and the revision's summary are still to run. The
change count so far is 168 cells added and 8 removed by the ECO and 12
added or resized by the round; the ECO comparison gives the count that
sign-off judges (at most 250).

4 Superseded
============

The base that this ECO was built on is superseded by F19 (record *F19:
base laid out again with full scan*), whose RTL makes the stream ready and
valid registers and the HCLK-sampled levels scan flops again. The clip
revision's ECO is run on F19's routed database instead, and this one is
not taken further.
