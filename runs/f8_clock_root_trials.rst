.. ==========================================================================
.. f8_clock_root_trials.rst  Root buffer and retapping trials on F6d
.. ==========================================================================

=============================================
F8: root buffer and leaf retapping, trials
=============================================

1 Runs
======

Two changes were tried on the F6d tree (``4_cts.odb`` of F6, clusters of
30 within 50 um) in scratch sessions at SS, with placement parasitics and the
clock wire estimate on M5, over all 12,799 core_clk register clock pins.
Neither run wrote back into a flow database.

2 Root buffer at the pin
========================

The worst register of F6d starts with the port's own stage::

    Fanout  Cap   Slew   Delay  Time
         2  28.0  226.7  118.8  118.8 ^ core_clk (in)
         2  12.6   33.8   46.2  165.0 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)

The builder's two roots sit at y = 118 and 228 um, and the pin at 253 um, so
the BUFx2 that the specification puts behind every port drives the whole
root wire. A buffer was inserted 3 um inside the pin after the tree, where
the builder cannot rebalance it. The table gives the arrivals in ps.

=========================  =======  =======  ========  =======  =======
Tree                       min      p10      median    p90      max
=========================  =======  =======  ========  =======  =======
F6d as built               399.9    427.4    456.0     500.8    560.7
BUFx24_SL at the pin       338.6    366.1    394.5     438.4    498.3
BUFx12f_SL at the pin      334.1    361.6    389.9     433.3    493.1
=========================  =======  =======  ========  =======  =======

The smaller input of BUFx12f leaves the port's driver a lighter load, so it
gains 5 ps over BUFx24. It was put into ``flow/cts_post.tcl`` for the F9 run.
HCLK was unchanged at 123 to 129 ps.

3 Spread by branch
==================

With the root buffer, each gated branch arrives within 10 to 30 ps of itself,
but the branch medians lie between 341 ps (``u_lane0/u_gate_cost``) and
446 ps (``u_west_fifo1``), and the ungated registers spread from 338 to
493 ps. The latest ungated leaf hangs on a 136 fF net whose driver has
eight leaf buffers scattered over a lane. The skew is therefore the
builder's balance between branches, and no single stage dominates.

4 Leaf retapping
================

A scratch script moved each leaf driver (68 clock gates and 110 ungated leaf
buffers) onto the trunk net whose arrival brings its registers nearest a
common target, removed trunk buffers left without loads, and repeated. It
did not converge::

    before retapping: min 334.1 median 389.9 max 493.1 ps
    after round 1:    min 282.7 median 429.9 max 529.8 ps
    after round 2:    min 267.0 median 477.6 max 528.9 ps
    after round 3:    min 291.2 median 382.0 max 616.9 ps
    after round 4:    min 348.4 median 439.7 max 510.9 ps

Each move loads a trunk net that other leaves already rely on, and the
targets are set from arrivals that the moves change. The script was not
adopted, and the tree stays the builder's with the root buffer added.

5 Not checked here
==================

No timing repair, routing or sign-off ran on these trees. Only the slow
corner was read.
