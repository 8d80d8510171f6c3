.. ==========================================================================
.. s6_grade_rebuild_signoff.rst  1.0 GHz grade rebuilt from empty and
..                               taken to sign-off
.. ==========================================================================

==========================================================
S6: 1.0 GHz grade rebuilt from empty and taken to sign-off
==========================================================

1 Run
=====

The machine had been replaced again, and the build folder was empty. The
grade was laid out from empty with the committed files of commit 1f1da97,
whose flow files, RTL (commit 9f130a2) and testbench are those of commit
585506c, at the thread counts of S4 and S5, in one sequence:

=====================================================  ===========  =======  ===========
Command                                                Time         Threads  Peak memory
=====================================================  ===========  =======  ===========
``make cts-1ghz`` (synthesis to the tree)              30 min       7        2.1 GB
``make route-1ghz`` (global route 10 min, detailed     41 min       12       31.8 GB
route 27 min)
``make final-1ghz`` (fill, final report, GDS)          7 min        4        3.4 GB
``make closure-1ghz`` (both rounds)                    1 h 20 min   12       34.5 GB
``make slew-1ghz`` (last stage)                        46 min       14       41.0 GB
``make signoff-1ghz`` (views 6 min, sign-off command   47 min       14       13.3 GB
and own checks 41 min)
=====================================================  ===========  =======  ===========

This machine ran the stages 1.7 times faster than S5's (detailed route
27 min against 1 h 09 min at 12 threads).

2 Stages against S4 and S5
==========================

Every stage figure that the records of S4 and S5 give came out the same:

==========================================  ==========================  ===============
Figure                                      S6                          S4, S5
==========================================  ==========================  ===============
Tree: leaf balance, spread on estimate      68.8 ps                     68.8 ps
Tree: hold buffers                          6,108                       6,108
Global route: wire, overflow                743.8 mm, 0                 the same
Flow final report, worst setup              +27.86 ps                   +27.86 ps
Closure round 1, after: setup SS, hold FF   +17.4 ps, +5.0 ps; 1,391    the same
(read by the round); cells added or         cells; +8.82 ps
resized; flow final report
Closure round 2, after                      +6.0 ps, +10.0 ps; 185      the same
                                            cells; +5.29 ps, 0 route
                                            violations
Last stage: nets split, buffers             10 nets counted, 42 BUFx4   the same (S4)
Last stage: nets that keep their wires,     4,582 clock and 2,668       the same (S4)
nets routed again                           signal; 88,014
Last stage: driver swap                     ``u_lane1/cost_upper[47]``  the same (S4)
                                            SDFHx1 RVT to LVT, 335.4
                                            to 272.7 ps
Last stage: flow final report, worst setup  +1.85 ps                    +1.85 ps (S4)
Last stage: route markers                   1 end-of-line keep-out on   the same (S4)
                                            M3 at (107.370, 185.132)
==========================================  ==========================  ===============

3 Sign-off run
==============

``make signoff-1ghz NUM_CORES=14`` at commit 1f1da97 ran every group,
every planted fault and every own check on the last stage's database. The
sign-off command gave **SIGNOFF FAIL**: 28 groups passed, and the routing
group failed on one rule:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1296 s
         fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt:
              clknet_0_HCLK and u_config_crossing/_1232_ at 61.363 249.684 um

The rest passed, among them (figures of this run):

=======================================  ==============================================
Group or check                           Result
=======================================  ==============================================
Slack                                    setup +1.8 ps at SS
                                         (``u_config_crossing/config_core[4]`` to
                                         ``u_lane0/weight_pair[9]``), hold +8.2 ps at
                                         FF, shift setup +645.4 ps at SS
Electrical                               worst slew 315.9 ps at SS (``input374/A``),
                                         259.3 ps at FF, against 320 ps
Clocks                                   core_clk port registers within 34.8 / 39.8
                                         ps of the mean at SS / FF (837 registers,
                                         limit 50 ps), clock-pin slew 47.2 ps at TT
IR drop                                  VDD 2.43%, VSS 2.27% (limit 3%)
DRC, LVS                                 0 judged markers; 0 shorts, 0 of 95,393
                                         nets open
Power at SS, workload                    95.80 mW
Gate-level runs, faults, mutants         24 of 24; 5 of 5 planted faults failing;
                                         29 of 30 mutants caught
Own checks                               scan shift, clock report, layout check,
                                         reset simulation, abstract comparison: 5
                                         of 5 passed
=======================================  ==============================================

The run wrote the grade's figures into ``runs/signoff.csv``. They are not
committed, since the run did not sign off, and the file keeps the figures
of S2, the grade's signed-off layout.

The marker lies between a wire of ``u_config_crossing/_1232_`` and the
HCLK root net ``clknet_0_HCLK`` on M4. The last stage (record *S4: 1.0 GHz
grade laid out again with full scan*, section 4) holds every clock net as
routing obstructions while it routes the signal nets again, and the
detailed router applies no corner spacing to an obstruction, so it routed
``_1232_`` too close to the clock wire and did not count it. The
end-of-line keep-out marker that the router did count on M3 is of the same
kind (a wire against a held wire); the sign-off command's routing check
did not report it.

4 Route mend step
=================

A step after the last stage's driver swap routes the nets of such markers
again with every other net kept as a wire of its own, so that the router
sees the neighbours as wires (``flow/1ghz/route_mend.tcl``, nets listed
with their reason in ``flow/1ghz/route_mend_nets.txt``, make rule in
``flow/1ghz/grade.mk``). The step stops unless the route ends with no
marker and the router's rule check finds none in a window of 3 um around
each routed net. A route of a few nets on the routed block can stop on a
pin of an untouched net that has no access point (DRT-1231), as the last
stage's first trials on S4 did; the make rule then adds that pin's net and
tries again, up to four times.

On S6's database the step ran as below, at 14 threads. Each run of the
router passes over the whole block, and a try takes about 12 minutes.

=====  ====================================  ==================================================
Try    Nets routed again                     Result
=====  ====================================  ==================================================
1      ``u_config_crossing/_1232_``,         stopped on DRT-1231 at
       ``u_lane1/u_output_skid/_096_``       ``u_lane3/weight_tag[18]$_DFF_P_/SE`` (net
                                             ``net13830``)
2      the two, and ``net13830``             34, then 16 markers; stopped on DRT-1231 at
                                             ``u_config_crossing/holding[133]$_DFFE_PP_/SI``
                                             (net ``net19071``)
3      the three, and ``net19071``           34, 16, 29, 2, 2 markers, then a route with 0
                                             markers; the window check then counted 18
                                             markers and stopped the step
4      the four, listed in                   34, 16, 29, 2, 2, 2, then 0 markers (detailed
       ``route_mend_nets.txt``               route 13 min 30 s, peak 32.0 GB); 0 markers of
                                             the routed nets in their windows; database
                                             written (17 min in all)
=====  ====================================  ==================================================

The 18 markers of the third try lay on two lines on M2 (y = 247.39 um
and y = 183.51 to 183.55 um), and each named only nets that were not
routed again. Around ``u_config_crossing/_1232_`` the sign-off database
before the step (section 3) gave the same 13 of them, at the same places
in windows of 3 and 4 um; they sit at an edge of the database's
global-routing cells, where the rule check cuts shapes, and the sign-off
command, which sets a cell grid of its own for each tile, did not report
them. The window check now counts a marker only where both windows give
it and one of its sources is the routed net. Run on S6's sign-off
database (section 3), it counts the corner-spacing marker of
``u_config_crossing/_1232_`` against ``clknet_0_HCLK``, so the check fails
on the layout that the sign-off command failed.

5 Not run
=========

- The grade's sign-off on the database of the route mend step, its
  release run, its summary and its views from a signed-off layout: the
  working session ended first. The flow's final report on that database
  read +1.85 ps of worst setup, as before the step, and no setup, hold,
  slew, capacitance or fanout violation; its GDS was still being written.
  ``doc/summary_1ghz.rst`` stays that of run S2.
- The class-slack and port-window reports of the grade were not made on
  S6.

6 Picture
=========

``runs/s6_final.png``: the grade's layout after its last stage, the
database of section 3, drawn by ``flow/picture.tcl``.
