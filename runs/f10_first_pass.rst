.. ==========================================================================
.. f10_first_pass.rst  First pass toward GDS with the builder's tree
.. ==========================================================================

=============================================
F10: first pass with the builder's tree
=============================================

1 Run
=====

``make final WORK=build/flow`` ran from synthesis on 8 threads, with the
flow of commit dd1abc7 plus the root buffer of F8 and the F6d builder
settings. It was stopped in the hold repair after global routing, which had
not converged after 3,250 iterations.

2 Results
=========

The figures are from the flow's own logs.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Mean register clock arrival         363.0 ps (hook, SS, before repair)
Hold buffers after the tree         14,496 (10,980 endpoints, WNS -82.7 ps
                                    left, RSZ-0064)
Global route                        0 overflow, 735.8 mm, M3 at 50.2%
Hold after global route             -44.1 ps at
                                    ``u_lane0/u_input_skid/spare_data[46]/SI``,
                                    TNS -3.7 ns, stalled
==================================  ==========================================

The congestion report after global routing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              573024        218396           38.11%             0 /  0 /  0
    M3              809526        406154           50.17%             0 /  0 /  0
    M4              620475        131694           21.22%             0 /  0 /  0
    M5              779937        180030           23.08%             0 /  0 /  0
    Total          4098657       1022055           24.94%             0 /  0 /  0

3 Causes found
==============

* The 160 ps spread of the builder's tree (F8) made 10,980 hold endpoints,
  mostly scan SI paths between branches that arrive far apart. The F9 tree
  was built to remove that spread.
* The flow's setup repair reported -594 ps at
  ``u_config_crossing/holding[41]/D``, where the source SDC gives
  +813 ps. The SDC that the flow writes after floorplan carried
  ``set_max_delay 1122 -from [get_clocks HCLK]`` with no ``-to``: the scan
  swap recreates the flops, and the bound to the config_core D pins lost
  its endpoints. Repair time went to that false path. The crossing
  bounds now run from clock to clock (commit bccc784), and the SDC that
  the flow writes keeps them whole.
* The bound on ``core_rst_n`` also covered the test-mode bypass to every
  synchronous reset at the core period. It now takes the shift period
  (commit 51806e1).

4 Not checked here
==================

No detailed routing, extraction or sign-off ran on this pass.
