.. ==========================================================================
.. s5_grade_rebuild.rst  1.0 GHz grade rebuilt from empty with its last stage
.. ==========================================================================

========================================================
S5: 1.0 GHz grade rebuilt from empty with its last stage
========================================================

1 Run
=====

The machine had been replaced, and the build folder, with S4's databases,
was empty. The grade was laid out again from the committed files of
commit 585506c (RTL of commit 9f130a2, the grade's flow files, and its
last stage ``1ghz_slew``), stage by stage in one sequence, at the thread
counts of S4, so that each stage could be compared with S4's:

=====================================================  ===========  =======  ===========
Command                                                Time         Threads  Peak memory
=====================================================  ===========  =======  ===========
``make cts-1ghz`` (synthesis to the tree)              50 min       7        2.1 GB
``make route-1ghz`` (global route 19 min, detailed     1 h 29 min   12       31.8 GB
route 1 h 09 min)
``make final-1ghz`` (fill, final report, GDS)          10 min       4        3.4 GB
``make closure-1ghz``, round 1 (repair, detailed       1 h 21 min   12       34.4 GB
route 58 min, final report)
``make closure-1ghz``, round 2 (repair, detailed       1 h 21 min   12       34.6 GB
route, final report, GDS)
=====================================================  ===========  =======  ===========

The tree stage ran beside the CI run of commit 585506c on 8 threads at
low priority (01:42 to 02:11 UTC). This machine runs the stages about 1.5
to 1.8 times slower than S4's: the detailed route took 1 h 09 min against
38 min, at the same thread count, and global placement used under two
threads of its seven.

2 Stages against S4
===================

Every figure that S4's record gives for these stages came out the same:

==========================================  ==========================  ===========
Figure                                      S5                          S4
==========================================  ==========================  ===========
Tree: leaf balance, spread on estimate      68.8 ps                     68.8 ps
Tree: hold buffers                          6,108                       6,108
Global route: resources in use, wire        22.66%, 743.8 mm, 0         the same
                                            overflow
Global route repair: slew buffers, hold     23 in 13 nets, 112          the same
buffers
Detailed route                              0 violations                0 violations
Flow final report, worst setup              +27.86 ps                   +27.86 ps
Detailed route, wire                        593.1 mm                    593.1 mm
Closure round 1, before: setup SS, hold     +29.7 ps, -14.0 ps; 88.6    the same
FF; core_clk spread SS; slew misses         ps; 124
Closure round 1, after                      +17.4 ps, +5.0 ps; 71.7     the same
                                            ps; 3
Closure round 1: delay buffers, late        1,034, 38, 1,391            the same
stages moved, cells added or resized
Closure round 1: flow final report          +8.82 ps, 0 route           the same
                                            violations
Closure round 2, before                     -26.8 ps, -2.2 ps; 77.7     the same
                                            ps; 15
Closure round 2, after                      +6.0 ps, +10.0 ps; 77.7     the same
                                            ps; 2
Closure round 2: cells added or resized     185                         185
Closure round 2: flow final report          +5.29 ps, 0 route           the same
                                            violations
==========================================  ==========================  ===========

The second round counted 3 nets over 90% of the slew limit ahead of its
repair and split them with 0 buffers, as on S4.

3 Where the run stopped
=======================

The second closure round's final database, extraction and GDS
(``1ghz_closure``) were written at 06:51 UTC, 5 h 10 min after the start.
The grade's last stage (``make slew-1ghz NUM_CORES=14``) then started and
was stopped with the working session, ahead of the end of its detailed
route, so it wrote no database. On this machine that stage takes about
1 h 10 min (its detailed route took 33 min on S4's machine, and this one
routes about 1.7 times slower), and the sign-off and release runs about
an hour each, so a rebuild of the grade from empty and its sign-off take
more than one working session here. The stages restart from their
stamps: with this build folder kept, ``make slew-1ghz`` and ``make
signoff-1ghz`` start from the second round's database.

4 Not run
=========

- The grade's last stage (``make slew-1ghz``), ``make signoff-1ghz``,
  ``make release-1ghz``, the grade's views and its layout picture did not
  run on S5, so the grade is not signed off on the present RTL, and
  ``doc/summary_1ghz.rst`` stays that of run S2.
- The last stage's result on S4's database (record *S4: 1.0 GHz grade
  laid out again with full scan*, section 4) was not compared with S5's,
  since S5 did not reach it.

