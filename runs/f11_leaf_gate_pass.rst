.. ==========================================================================
.. f11_leaf_gate_pass.rst  Second pass with the leaf-gated clock tree
.. ==========================================================================

=============================================
F11: second pass with the leaf-gated tree
=============================================

1 Run
=====

``make final WORK=build/flow2`` ran from synthesis on 8 threads with the
flow of commit f9f5eb3, the tree of F9 with stages of at most eight
registers and the trim. It was stopped in the hold repair after global
routing, which had stalled.

2 Results
=========

The figures are from the flow's own logs.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Leaf stages                         2,544 gate clones, 607 buffers
Hold buffers after the tree         4,806 (14,496 in F10), 2,994 endpoints
                                    left at -33.3 ps
Global route                        0 overflow, 764.9 mm, M3 at 50.4%
Hold after global route             -10.1 ps, TNS -50.5 ps, unchanged over
                                    1,500 iterations and 1,000 buffers
==================================  ==========================================

3 Causes found
==============

* Each gate's enable net now reached up to 98 clone pins, with 879 ps of
  slew, and the flow repaired timing without first repairing slew. The
  tree hook now runs ``repair_design`` ahead of timing repair.
* The false -592 ps on the HCLK paths of F10 came back, since the bound
  named registers that the scan swap recreates. The bounds now run from
  clock to clock.
* The hold miss that repair could not mend sits on scan SI paths between
  branches that arrive far apart at FF. One of them lies behind a level-two
  cluster net that took 151 ps at FF, where wire delay does not scale with
  the cells, so the SS balance leaves about 100 ps of spread at FF too.
  Repair after global routing is now capped at 1,500 iterations.

4 Not checked here
==================

No detailed routing, extraction or sign-off ran on this pass.
