.. ==========================================================================
.. f12_first_full_pass.rst  First routed pass and full sign-off run
.. ==========================================================================

==============================================
F12: first routed pass and sign-off run
==============================================

1 Run
=====

``make final WORK=build/flow3`` built the design from synthesis into an
empty folder on 7 and 8 threads. Synthesis to the clock tree ran on the flow
of commit 6be2ea3, and routing and the final stage on commit 879ffb2, which
changes only the hook after global routing and the route stage's stamp.
``make -j4 signoff WORK=build/flow3 NUM_CORES=12`` then wrote the views and
ran ``signoff run`` with ``--record`` beside the project's own checks. The
RTL is that of commit 9cfa886. Synthesis to GDS took 2 h 16 min of wall time
including two restarts of the route stage (section 4), and the sign-off run
took 20 minutes with the own checks beside it.

.. image:: f12_final.png

The picture was drawn by ``make final-picture`` and scaled to 700 pixels
with ImageMagick for this record.

2 Results
=========

The table gives the figures of the sign-off run unless a source is named.

======================================  =============================================
Figure                                  Value
======================================  =============================================
Cells (taps and fill excluded)          98,455, of which 2,664 SLVT (2.7%, layout
                                        check)
Standard-cell area                      13,203 um2, or 13,394 um2 with taps, which
                                        is 61.7% of the free core (layout check)
Leaf clock stages                       2,508 gate clones, 612 buffers (tree hook)
Hold buffers                            8,886 after the tree, 2,059 after global
                                        routing (flow logs)
Global route                            0 overflow, 764.2 mm, M3 at 49.8%
Detailed route                          0 violations after 6 iterations (flow log)
Setup, func, SS                         -0.7 ps, 2 of 30,466 endpoints, TNS -1.1 ps
Hold, func and shift, FF                -9.0 ps, 21 endpoints, TNS -72.1 ps
Clock-pin slew, TT                      69.4 ps at 2 of 13,186 pins (limit 60 ps)
Pin slew, every corner                  169 pins over at SS, worst 396 ps on clock
                                        gate SE pins (limit 320 ps)
Insertion delay, SS / FF / TT           361.3 / 279.6 / 305.9 ps (clock report)
Skew, SS / FF / TT                      84.9 / 88.5 / 85.6 ps (clock report)
Static IR drop                          2.73% (17.2 mV), 30 bump points a rail
Power, SS, workload                     86.5 mW, of which 55.0 mW macros and
                                        19.4 mW clock
DRC, LVS                                0 violations (60,473 stock markers), pass
Scan shift, reset simulation            16 of 16 chains, 226 of 226 checks
======================================  =============================================

The worst setup path runs from a configuration register in the north band
to the weight stage of lane 3 through four repeaters::

    config_core[5]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)  0.1277  0.4381
    place10605/Y (BUFx3_ASAP7_75t_R)                     0.0876  0.5816
    u_lane3/place10603/Y (BUFx6f_ASAP7_75t_R)            0.0766  0.6582
    u_lane3/place10602/Y (BUFx5_ASAP7_75t_R)             0.1710  0.8292
    u_lane3/place10601/Y (BUFx2_ASAP7_75t_R)             0.1121  0.9413
    ...
    u_lane3/weight_pair[45]$_DFF_P_/D                            1.3429
    slack (VIOLATED)                                            -0.0007

The worst hold path is a scan SI path whose capture clock passes a clone
that took 62 ps at FF with 1.9 fF of load::

    u_lane2/u_gate_delta/u_icg_leaf942/GCLK (ICGx3_ASAP7_75t_R)  0.0174  0.1776
    u_lane2/delta_tag[55]$_DFF_P_/QN                             0.0383  0.2165
    hold23914, hold11503, hold23915 (BUFx2_ASAP7_75t_R)                  0.2570
    u_lane2/u_gate_weight/u_icg_leaf941/GCLK (ICGx3_ASAP7_75t_SL) 0.0620 0.2592
    slack (VIOLATED)                                                    -0.0090

The congestion after global routing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              569021        216131           37.98%             0 /  0 /  0
    M3              809526        403219           49.81%             0 /  0 /  0
    M4              620475        142076           22.90%             0 /  0 /  0
    M5              779937        193569           24.82%             0 /  0 /  0
    M6              655261         80343           12.26%             0 /  0 /  0
    M7              660434         18713            2.83%             0 /  0 /  0

3 Clock tree
============

The clock report on the routed layout, with extracted parasitics, in ps:

========  ======  ======  ======  ======  =====
Corner    Min     Mean    Max     Skew    Slew
========  ======  ======  ======  ======  =====
SS        276.4   316.9   361.3   84.9    101.2
FF        191.1   231.0   279.6   88.5    52.5
TT        220.2   259.9   305.9   85.6    69.4
========  ======  ======  ======  ======  =====

Shift mode gave the same figures. HCLK stays within 123.2 ps and 11.7 ps.
The tree misses the insertion cap at SS by 11 ps and the skew limit by
5 to 9 ps at every corner, against 561 and 161 ps for the builder's own tree
(F8). The latest registers hang on level-two cluster nets that run over
100 um from their driver, and the balance of the leaf stages is computed
at SS only, so FF keeps a spread of its own.

4 Flow faults found and fixed on the way
========================================

* The hold repair after global routing stalled at one endpoint (-16.0 ps
  for 2,200 iterations), and its iteration limit does not apply to hold.
  The hook now bounds hold repair by buffer count, 2% of the instances.
* That bound is reported as an error (RSZ-0060), which stopped the stage
  once. The hook catches it.
* Within ``make signoff`` the layout check stopped at its layer section,
  which read routed wires through a method that ``dbWire`` lacks, and so
  failed. It now reads the router's setting and special wires only
  (commit 8e22d35), and it was run again by hand on the same database for
  the figures above.

5 Open
======

* Setup (-0.7 ps), hold (-9.0 ps at FF), pin slew on the clone SE pins and
  clock-pin slew at TT, insertion and skew are listed in
  ``signoff/pending``. They are small enough for a scripted ECO on the
  routed database, which has not been written yet.
* The SE pins over their slew limit hang on repair buffers of the scan_en
  tree, for example a BUFx16f_ASAP7_75t_R that drives 52 clone SE pins
  over about 70 um with 55 to 59 fF (395 ps at the far pins, SS). The
  repairs after the tree and after global routing judged that net with
  estimated wires and no slew margin, and left it. A slew margin for
  repair_design (SLEW_MARGIN) or smaller scan_en groups are the fixes to
  try.
* Utilization is 61.7% against 52%: the outline was sized from the placed
  area before the tree and hold buffers. At 52% the final cell area needs a
  core of 163.2 x 261.1 um (42,612 um2) and a die of 167.5 x 265.4 um
  (44,463 um2), against 155.25 x 248.4 um and 40,326 um2 now.
* The sign-off run ended SIGNOFF FAIL (25 groups passed; slack, clocks
  and electrical failed). The failed items were entered in
  ``signoff/pending`` after it, so the run's verdict does not reflect them.
