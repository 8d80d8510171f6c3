.. ==========================================================================
.. f4_place.rst  Placement at three candidates
.. ==========================================================================

=======================================
F4: placement at three candidates
=======================================

1 Run
=====

The RTL of commit 55abb4e, with the flow of commit f62a623, was taken
through synthesis, floorplan, scan flop swap, chain stitching and placement
at 1.122 ns on 6 threads, in ``build/flow_u3``, on a core of
155.25 x 248.4 um.

.. image:: f4_place.png

2 Results
=========

The figures of the run are given below.

==============================  ==============================
Figure                          Value
==============================  ==============================
Standard cells                  81,182, 11,176 um2
Tap cells                       6,538, 191 um2
Utilization                     52.4% of 21,710 um2 free core
Vt mix                          RVT 63,267, LVT 17,915, SLVT 0
Scan flops                      13,164 in 16 chains
Setup WNS / TNS at SS           -46.8 ps / -141.3 ps
Hold WNS at FF, ideal clocks    -9.7 ps
Global placement overflow       0 at the end
==============================  ==============================

The floorplan script passed every check::

    PASS  utilization                  52.4% (cells and taps 11367 um2, free core 21710 um2, target 52 +/- 2)
    PASS  macro orientation            12 macros, all R0 or MY
    PASS  macro halos                  1.0 x 1.08 um keep-out
    PASS  pin sides                    669 ports: s_axis west M4, m_axis east M4, others north M5
    PASS  signal layers                M2-M7 set, no signal wire above M7
    PASS  scan chains                  16 chains, one clock each, lengths 851 852 ... 387, 13164 of 13164 scan flops

The same script was seen to fail on a copy of the F1 database with the
guide macro of lane 2 turned to R90::

    FAIL  macro orientation            u_lane2/u_line_buffer/u_guide/u_macro R90
    FAIL  macro halos                  1.0 x 1.08 um keep-out, rows inside: ROW_108_3 at u_lane2/u_line_buffer/u_guide/u_macro
    check_floorplan: 2 checks failed

3 Worst paths
=============

The worst path is the candidate compare in lane 0, where a weak flop and a
single buffer drive the select of the 42-bit candidate mux::

    u_lane0/cost_upper[42]$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_R)    133.5    133.5
    u_lane0/_14140_/Y (INVx1_ASAP7_75t_R)                        133.9    267.4
    ...
    u_lane0/place8978/Y (BUFx3_ASAP7_75t_R)      fanout 26        88.1    746.5
    u_lane0/_14240_/Y (AO21x1_ASAP7_75t_R)                       185.7    932.2
    u_lane0/pick_high[3]$_DFF_P_/D                                       1071.0
                                                                 -46.8   slack (VIOLATED)

The next are the configuration bits that feed the weight stage of lane 1
(-19.0 ps from ``config_core[4]``). Both are within the 5% of the period
that placement was asked to reach (-56 ps). The compare path has drivers
that repair after the tree can still size, and the configuration paths are
stable during a frame.

4 Not checked here
==================

No clock tree, routing, extraction or sign-off timing was run on this
database. The figures rest on the fakeram's typical-only Liberty and are
estimates.
