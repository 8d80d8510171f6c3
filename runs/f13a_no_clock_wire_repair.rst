.. ==========================================================================
.. f13a_no_clock_wire_repair.rst  Tree without the builder's wire repair
.. ==========================================================================

==================================================
F13a: tree without the builder's wire repair
==================================================

1 Run
=====

``make final WORK=build/flow4 NUM_CORES=8`` on the flow of commit 3b7e311:
the new outline (core 163.188 x 261.09 um), a setup margin of 10 ps for the
repairs after the tree and after global routing, and the tree builder run
without ``-repair_clock_nets``. The run was stopped in global routing, and
its tree stage was run again as F13 with the repair back (commit 1e4ece3).

2 Why the repair was left out
=============================

In F12 the latest registers (361 ps at SS, against the 350 ps cap) sat in
lane 0 behind a buffer that the builder's wire repair had put into a
balanced branch after the balance::

    clkbuf_3_5_0_core_clk    out 168.3 ps
    wire11280 (BUFx16f)      in 178.0  out 202.7 ps, fanout 10, slew 40 ps
    clkbuf_leaf2_19_core_clk in 246.4  out 286.6 ps
    clkbuf_leaf_113_core_clk in 290.4  out 317.1 ps
    u_icg_leaf1478 (ICGx5)   in 330.7 ps, registers at 360 to 361 ps

The F12 tree log shows the repair: ``RSZ-0047 Found 4 long wires`` and
``RSZ-0048 Inserted 4 buffers in 4 nets``.

3 Result
========

Without the repair the builder leaves its long cluster nets as they are.
The tree stage's own figures (placement estimate):

======================================  ================  ================
Figure                                  F12               F13a
======================================  ================  ================
Leaf balance spread, last round         --                30.2 ps
Worst setup slack after the tree        --                -94.7 ps
Worst hold slack before hold repair     -47.1 ps          -93.9 ps
Hold buffers after the tree             8,886             16,085
Design area after the tree              --                28,389 um2
======================================  ================  ================

The worst hold path, read on the tree stage's database at FF with the
placement estimate::

    clkbuf_3_0_0_core_clk/Y (BUFx24_ASAP7_75t_SL)     34.2  198.2
    clkbuf_leaf2_0_core_clk/Y (BUFx24_ASAP7_75t_SL)  361.6  559.8
    clkbuf_leaf_3_core_clk/Y (BUFx24_ASAP7_75t_SL)    28.5  588.3
    clkleaf_buffer609/Y (BUFx6f_ASAP7_75t_SL)         12.6  600.9
    u_lane3/u_line_buffer/guide_bank1[50]$_DFFE_PP_/CLK          601.4
    slack (VIOLATED)                                          -212.9

One cluster net in lane 3's line buffer took 362 ps at FF, and its
registers capture about 290 ps after their scan neighbours launch.

4 Decision
==========

The repair stays (commit 1e4ece3). The late lane 0 leaves are left to the
ECO's tail trim, whose own limit is that a late leaf already in the
largest SLVT size cannot move.
