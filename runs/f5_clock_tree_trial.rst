.. ==========================================================================
.. f5_clock_tree_trial.rst  First clock tree on the F4 placement
.. ==========================================================================

=====================================
F5: first clock tree, trial
=====================================

1 Run
=====

The clock tree step ran on the F4 database (commit f62a623 and the SLVT
swap of ``flow/cts_post.tcl``) on 8 threads, in ``build/flow_u3``. The hook
moved 1,962 clock buffers and gates to SLVT, tapped the twelve macro clocks
onto register leaves 40 ps ahead of the mean arrival, sourced the SDC with
propagated clocks and repaired setup and hold with a 20 ps hold margin. The
step took 8.5 minutes and 2.1 GB.

2 Results
=========

The figures below were read from ``4_cts.odb`` in a session of its own at
SS, with placement parasitics and the clock wire estimate on M5.

=================================  =====================================
Figure                             Value
=================================  =====================================
Mean register clock arrival        477.9 ps (hook, before repair)
core_clk latency, min to max       219.6 to 639.5 ps
core_clk skew                      419.9 ps
Setup WNS / TNS                    -151.7 ps / -15,936 ps
Hold WNS                           -159.5 ps
Hold buffers inserted              15,524 (12,564 left after legalization)
Cells                              98,959
=================================  =====================================

The tree misses both clock targets (350 ps insertion, 80 ps skew), so the
run stopped here and was not routed.

3 Diagnosis
===========

The slowest register leaf of the hold report shows three causes::

    core_clk (in)                                   80.8    80.8
    delaybuf_31_core_clk/Y (BUFx24_ASAP7_75t_R)     85.5   166.3
    delaybuf_32_core_clk/Y (BUFx24_ASAP7_75t_R)     60.7   227.0
    delaybuf_33_core_clk/Y (BUFx24_ASAP7_75t_R)     45.4   272.4
    clkbuf_regs_0_core_clk/Y (BUFx24_ASAP7_75t_SL)  41.3   313.7
    ...
    clkbuf_4_0__f_core_clk_regs/Y                   39.8   471.3
    clkbuf_leaf_221_core_clk_regs/Y                274.6   745.9

* The tree builder builds a separate tree under each of the 68 clock gates
  and one for the ungated registers, and balances them with delay buffers
  at the root. Those buffers are named ``delaybuf_*``, which the SLVT swap
  did not match, so they stayed RVT and add about 190 ps to the ungated
  branch.
* The clock port's BUFx2 driver sees the whole root wire (23 fF, 190 ps of
  slew), because the first tree buffer is not at the pin.
* Some leaf buffers drive long wires to spread clusters (275 ps on one leaf
  with the platform's clock wire estimate).

The 15,524 hold buffers follow from the 420 ps skew, most of them on scan
shift paths (``QN`` to ``SI``) between leaves of different branches.

4 Next
======

The fixes for the next tree run are: a root buffer placed at the clock pin,
the delay buffers included in the threshold swap, a cluster diameter and
maximum leaf wire that keep each leaf local, and fewer tree levels under
each clock gate. Skew and insertion must then be read at SS and FF before
any hold repair, and routing starts only once both targets hold.
