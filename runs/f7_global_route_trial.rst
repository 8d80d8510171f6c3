.. ==========================================================================
.. f7_global_route_trial.rst  Global route on the F5 clock tree
.. ==========================================================================

======================================
F7: global route on F5, trial
======================================

1 Run
=====

Global routing ran on the F5 database on 6 threads, to read the congestion
of the full-size design before the clock tree is redone. The run was
stopped in the hold repair that follows global routing, because the F5
tree is not the one that will be routed.

2 Congestion
============

Global routing finished with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              573054        222285           38.79%             0 /  0 /  0
    M3              809526        414933           51.26%             0 /  0 /  0
    M4              620475        132052           21.28%             0 /  0 /  0
    M5              779937        180461           23.14%             0 /  0 /  0
    M6              655261         74201           11.32%             0 /  0 /  0
    M7              660434         13025            1.97%             0 /  0 /  0
    Total          4098687       1036957           25.30%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 747508 um

So the 11.0 um guide channels and 16.4 um state channels of F4 carry the
macro pin wiring without overflow, with M3 the busiest layer.

3 Timing after global route
===========================

The setup repair after global routing stopped on the scan enable::

    final |  ... | -682.539 | -139881.8 | -856001.8 | 3682 | u_register_file/confidence\[3\]\[1\]$_SDFFCE_PN1P_/SE

The flow's own SDC leaves ``scan_en`` free, so that shift paths get hold
repair, and so timed its tree to 13,000 SE pins at the core period. The
flow SDC now bounds ``scan_en`` and ``test_mode`` at the 10 ns shift
period. The sign-off modes hold both by case analysis and are unchanged.

Hold after global route was -164.8 ps on scan SI paths, from the F5 tree's
skew.

4 Not checked here
==================

No detailed routing, extraction or sign-off timing was run.
