.. ==========================================================================
.. r101_empty_build.rst  Both revisions signed off from an empty build
.. ==========================================================================

=====================================================
R101: both revisions signed off from an empty build
=====================================================

1 Run
=====

The build folder was empty when the run started. The layouts were built
from commit 543912d's layout files, which every later commit keeps, on 12
threads: ``make closure eco-layout``, then ``make views-base`` on 2
threads. A clean clone of commit b71a8bf, with its own ``build/eco``
emptied and the lock beside it, then ran ``make signoff WORK=build/flow
NUM_CORES=14`` with an empty HOME. That commit's ``make signoff`` depends on
every file that the two configurations read, so it built the second
revision's patched RTL, patched testbench, design file and views, wrote the
power feed points again and compared them, found every layout stage
current and ran both sign-offs side by side on 7 threads each.

The stages took the times below.

===============================================  ==========  =======
Stage                                            Time        Threads
===============================================  ==========  =======
Base: synthesis to the closure rounds' GDS       2 h 10 min  12
Base: views                                      10 min      2
Second revision: patched synthesis to its GDS    1 h 45 min  12
Sign-off: views, patched sources, both runs      1 h 01 min  14
===============================================  ==========  =======

2 Result
========

Both revisions came out as run F17 and run F17-ECO4. The base's closure
ended at +11.09 ps with the same ten swept gates, and the second
revision's last route at one marker. The sign-off lines read:

::

    SIGNOFF PASS depth_completion: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    6 passed, 0 failed
    SIGNOFF PASS depth_completion-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    6 passed, 0 failed

The lock was compared in both runs, and each revision's five planted
faults failed as they should. ``--record`` wrote the same figures to
``runs/signoff.csv``, which was left unchanged. The figures are compared
below with the released ones.

=============================  ================  ================  ================  ================
Figure                         F17               R101 base         F17-ECO4          R101 eco
=============================  ================  ================  ================  ================
Setup slack, func, SS          +11.1 ps          +11.09 ps         +10.8 ps          +10.77 ps
Hold slack                     +5.8 ps           +5.76 ps          +6.5 ps           +6.49 ps
Power at SS, workload          85.26 mW          85.26 mW          85.98 mW          85.98 mW
Cell area                      12,699 um2        12,699 um2        12,727 um2        12,727 um2
Insertion delay, SS            334.0 ps          334.0 ps          338.7 ps          338.7 ps
Skew, SS                       74.5 ps           74.5 ps           79.0 ps           79.0 ps
ECO changes                    --                --                220               220
=============================  ================  ================  ================  ================

The own checks all passed: scan shift through 16 of 16 chains, the clock
report, the layout check (52.4% and 52.5%, SLVT 2.3% in both), the reset
simulation, the recursion reserve on the base and the ECO comparison on
the second revision (209 added, 10 removed, 1 resized).

3 Not run
=========

The release bars (``make release``) were not run again on these layouts.
The base's release run of commit 564ab83 and the second revision's of
commit fac8247 stand.
