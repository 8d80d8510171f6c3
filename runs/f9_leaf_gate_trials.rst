.. ==========================================================================
.. f9_leaf_gate_trials.rst  Clock gate placement in the tree, trials
.. ==========================================================================

===========================================
F9: clock gates at the leaves, trials
===========================================

1 Runs
======

Seven clock tree steps ran from one placement (the F10 placement, RTL and
flow of this commit but for the hooks named below), each on 3 or 4
threads, without timing repair, so that the tree alone is measured. All
use the root buffer of F8. Arrivals are over the core_clk register clock
pins at SS, with placement parasitics and the clock wire estimate on M5.

2 Cause
=======

With the 62 clock gates in the netlist, the builder builds one tree to the
gates and one below each gate, and a third over the ungated registers,
which it delays to match. A register behind a gate therefore sees two
trees in series. In F6d that was 165 ps to the gate, 24 ps in it and
104 ps below it, and the ungated side carried 123 ps of delay buffers.

3 Trials
========

The table gives the arrivals in ps.

=====  ==============================================  =====  ======  =====
Run    Tree                                            min    median  max
=====  ==============================================  =====  ======  =====
F9a    gates cloned per 20 um tile before the tree     353    410     483
       (719 gates)
F9b    gates taken out for the build, clones put on    258    385     1031
       each leaf buffer's input net
F9c    as F9b, clones on each leaf net behind the      273    325     450
       leaf buffer, a buffer for ungated registers
F9d    as F9c, two levels of sink clustering           274    339     400
F9e    as F9c, clusters of 20 in 30 um, obstruction    275    338     443
       aware, levels balanced
F9f    as F9d, stages sized to their group             271    333     411
F9g    as F9f, stages moved between nearby leaf nets   285    331     396
       toward one arrival (three rounds)
=====  ==============================================  =====  ======  =====

F9a keeps the two trees in series and only moves the gates, so it is
slower than the builder alone. In F9b a level-five net took the clones of
its 22 leaves directly and reached 154 fF. F9c removes the series trees:
the builder sees one tree over 12,787 registers, and each leaf gets one
stage per gate group, so a gated register costs one ICG where an ungated
one costs one buffer. The remaining spread comes from the builder's
cluster nets, some of which run over 100 um from their driver, and from
the stages' own load: a stage of 20 registers took 40 ps, one of a single
register 15 ps.

F9g moves each stage (one input pin, about 1 fF) to a leaf net within
35 um whose arrival brings its registers nearest one target, chosen for
the least spread. Its own estimate of the spread fell to 52 ps, but the
measured spread stayed at 111 ps, because the stages that lag are the
heavy ones on the latest nets, with no earlier net in reach::

    u_lane0/u_gate_weight/u_icg_leaf1472  22 registers  in 353.2  out 395.8
    clkleaf_buffer238                     15 registers  in 342.9  out 386.3
    u_lane1/u_gate_delta/u_icg_leaf659     1 register   in 269.5  out 285.2

4 Adopted
=========

The F9g tree was put into the flow with stages of at most eight
registers, and with a trim after the moves that slows an early stage by
one threshold step and upsizes a late one. The macros' clock pins get a
buffer of their own, since the F6d taps left 290 ps of slew on them.

5 Not checked here
==================

No timing repair or routing ran on these trees, and only SS was read
except for F9f and F9g, which were also read at FF by the project's clock
report.
