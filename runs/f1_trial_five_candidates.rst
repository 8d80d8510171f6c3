.. ==========================================================================
.. f1_trial_five_candidates.rst  Trial placement at five candidates
.. ==========================================================================

========================================
F1: trial placement, five candidates
========================================

1 Run
=====

The first full-size RTL (``UPPER_CANDIDATES`` = 5, twelve macros, four
lanes) was taken through synthesis, floorplan, scan flop swap, chain
stitching and placement at 1.122 ns, on 4 threads, in ``build/flow``. The
core was 163.3 x 259.2 um.

2 Results
=========

The figures of the run are given below.

==============================  ==============================
Figure                          Value
==============================  ==============================
Cells after synthesis           99,940 (29,009 um2 with macros)
Standard cells after placement  98,975, 13,452 um2
Utilization                     53.6%
Scan flops                      15,268 in 16 chains
Setup WNS / TNS at SS           -327.2 ps / -12,091 ps
Worst core_clk path             -84.1 ps
Hold WNS at FF, ideal clocks    -10.2 ps
==============================  ==============================

The worst paths from the placement report were these::

    Startpoint: HRESETn (input port clocked by HCLK)
    Endpoint: HRDATA[3] (output port clocked by HCLK)
                                -327.2   slack (VIOLATED)
    Startpoint: u_config_crossing/config_core[7]$_SDFFE_PP0P_
    Endpoint: u_lane2/weight_pair[45]$_DFF_P_
                                 -84.1   slack (VIOLATED)

3 Diagnosis and fix
===================

The register file gated HRDATA with ``HRESETn`` directly, which made a
pin-to-pin path through the two 1.25 ns budgets. HRDATA now depends on
registers only, and the interface specification says that it is 0 when a
transfer falls inside the reset.

The count was far above the plan. At 99,940 cells before the tree and hold
repair, the placed design would pass 110,000, against the 50,000 that the
plan estimated. A hierarchical area mapping of the RTL gave 63,683 cells at
five candidates and 53,201 at three, so three candidates come nearest the
estimate and the parameter was set to 3 (F2). Function is not trimmed to
reach the count, so the block stays above the estimate.

The configuration path from the north band to lane 2 crossed the die. It is
left to the next runs, since the configuration is stable during a frame.
