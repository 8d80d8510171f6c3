.. ==========================================================================
.. f18_core_reset.rst  Base laid out again with the core reset repair
.. ==========================================================================

====================================================
F18: base laid out again with the core reset repair
====================================================

1 Change
========

Two faults at the core reset were in the RTL of every configuration.

* The ready and valid registers of the stream skid buffers took the core
  reset synchronously. ``reset_sync`` raises that reset at once, so
  ``s_axis<n>_tready`` and ``m_axis<n>_tvalid`` kept their values until
  the next ``core_clk`` edge after ``core_rst_n`` fell, and the DMA and the
  ISP could complete a transfer with the core in reset. A fall inside the
  registers' setup window could also leave a port metastable. The six
  status levels that the HCLK side samples had the same exposure.
* A lane kept the first beat with ``tuser`` at a pass start, so a pixel
  (0, 0) of the next pass that the DMA held across a core reset entered
  the next frame and shifted its pass 1 by one pixel, with FRAMING_ERROR
  set.

Commit 7cea01f gives the 16 ready and valid registers and the six status
levels an asynchronous clear from the core reset, and marks in each lane a
beat offered at the first ``core_clk`` edge of a reset, which is dropped
when the port opens. The 22 flops map to DFFASRHQNx1 and stay out of the
scan chains. Commit 412bd9e adds the bench's checks of both faults (the
ports 5 ps after each fall of ``core_rst_n`` and on the first edge of the
reset, a sweep of 12 fall phases, and the held pixel (0, 0) on each lane).
On the RTL before the repair they fail in seven of the twelve runs, and on
the repaired RTL the bench passes 16 of 16.

2 Run
=====

The build folder was empty, since the machine had been replaced. ``make
closure NUM_CORES=12`` ran from commit 7cea01f (the layout files are those
of F17, with the repaired RTL) from 18:10 to 22:52, beside the 1.0 GHz grade's
``make cts-1ghz NUM_CORES=3`` up to its tree stage.

====================================================  ==========  =======
Stage                                                 Time        Threads
====================================================  ==========  =======
Synthesis                                             3 min       12
Floorplan                                             3 min       12
Placement (global, resize, detailed)                  16 min      12
Tree, with the tree hook and hold repair              15 min      12
Global route with repair                              15 min      12
Detailed route (peak 32.0 GB)                         1 h 12 min  12
Fill, final report and GDS                            9 min       12
Closure round 1, with its final report                1 h 00 min  12
Closure round 2, final report and GDS                 1 h 18 min  12
====================================================  ==========  =======

3 Tree and timing closure
=========================

The tree stage inserted 5,487 hold buffers (F17: 5,576). Its hook built
2,451 leaf gates and 605 leaf buffers over 12,795 registers, with a spread
of 62.3 ps on the placement estimate after balancing. Global routing ended
with 0 overflow and 740.3 mm of wire (F17: 741.3 mm), and the detailed
route with 0 violations and 590.4 mm. The flow's final report read a worst
setup slack of +44.9 ps at SS before the closure rounds, and +47.5 ps after them.

The two closure rounds read the extraction once per corner. Their log
lines before and after the moves of each round are below::

    closure1, before:  setup +44.9 ps SS, hold +0.7 ps FF;  core_clk 246.5 to 326.4 ps (79.9 ps) at SS, 169.2 to 234.4 ps (65.2 ps) at FF; 50 pin slew misses
    closure1, after:   setup +44.9 ps SS, hold +8.2 ps FF;  core_clk 252.1 to 318.6 ps (66.6 ps) at SS, 170.0 to 230.9 ps (60.9 ps) at FF; 3 pin slew misses
    closure, before:   setup +36.3 ps SS, hold +4.0 ps FF;  core_clk 251.7 to 318.5 ps (66.8 ps) at SS, 169.8 to 230.9 ps (61.1 ps) at FF; 4 pin slew misses
    closure, after:    setup +36.3 ps SS, hold +10.1 ps FF; core_clk 251.7 to 318.5 ps (66.8 ps) at SS, 169.8 to 230.9 ps (61.1 ps) at FF; 0 pin slew misses

The routed tree came out with less spread than F17's (79.9 against 88.8 ps
at SS, 65.2 against 80.4 ps at FF), so the first round put only 13 delay
buffers ahead of early leaf stages (F17: 936) and moved 2 late stages,
after three tail rounds that moved 246 leaf stages in all. It added or
resized 28 cells. The second round, which moves clock cells by threshold
only, moved none, split one net of clock-gate enables behind 5 buffers and
added or resized 11 cells.

4 Checks on the final layout
============================

The sign-off command's slack and electrical checks ran on the closure
rounds' final database (``signoff run signoff/depth_completion.toml
--only slack,electrical``, output folder ``build/signoff/f18-final``, 8
threads). The slack check passed 45 of 45 items, and the electrical check
failed on slew::

    FAIL  electrical   11 of 13 items passed, 252 s
          fail slew/func/SS: 6 pins over; worst u_lane1/u_gate_level/u_icg_leaf241/ENA 0.3267 ns (at most 0.32), u_lane1/u_gate_level/u_icg_leaf242/ENA 0.3266 ns (at most 0.32)
          fail slew/shift/SS: 6 pins over; (the same pins)
    PASS  slack        45 of 45 items passed, 254 s
    figures: period_ns=1.122 setup_slack_ns=0.046172 hold_slack_ns=0.008785

The same two checks on the first round's database (a copy of the
configuration naming it, output folder ``build/signoff/f18-round1``)
passed slack (+41.2 ps setup, +4.0 ps hold) and failed slew on 4 SE pins
of lane 3's colour-difference gate clones at FF (325.5 ps at worst). The
second round split that net and read 0 pin slew misses on its estimate,
but each round repairs to 97% of the limit and then routes every signal
net again, and the new routes moved other enable nets of clock-gate
clones over the limit by up to 6.7 ps. The low-power derivative's run L1
met the same effect. The fix, a last round that repairs to 90% of the
limit as the second revision's round does, or a scripted ECO that splits
the nets over the limit and routes only those again, is not run yet.

The layout check (``make check-layout``) passed 8 of 8:

======================  ===============================================
Figure                  F18, final
======================  ===============================================
Utilization             51.8% (cells and taps 12,760 um2, target 52%)
SLVT share              3.4% (3,059 of 89,797 cells)
Pin sides               669 ports, stream inputs west, outputs east
Scan chains             16, lengths 850 and 851 (chain 15: 387), 13,150
                        scan flops
======================  ===============================================

The own clock report (``make clock-report``, 403 s) passed 30 of 30. Its
core_clk figures, over the register and macro clock pins in both modes,
are below, in ps. The base's targets (at most 340 ps of insertion and 75 ps
of skew at SS) hold.

========  =========  ======
Corner    Insertion  Skew
========  =========  ======
SS        318.7      67.3
FF        231.1      61.2
TT        260.6      61.8
========  =========  ======

The layout picture is ``runs/f18_final.png``.

5 Not run
=========

The base is not signed off. The other groups of the sign-off command, the
release bars, the hand-off views, the own scan shift simulation, the
recursion reserve and the summary page were not run on F18. The clip
revision's ECO on F18 and the 1.0 GHz grade's layout (S3, built to its
tree stage beside this run) have not run. The grade's tree stage reads
its port registers at -24.3 to +51.6 ps against the mean arrival at SS on
the placement estimate (``make port-window``), one register
(``u_lane3/window_prior[8]``, a scan flop) over the 50 ps window, so its
leaf must be moved before that layout can pass.
