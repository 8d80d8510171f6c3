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
Closure round 2 again at 90% of the slew limit        1 h 13 min  12
====================================================  ==========  =======

The second round ran again the next day from commit 31804ab, which
repairs slew to 90% of the limit in that round (section 4), with ``make
closure NUM_CORES=12`` from 00:14 to 01:27. Its detailed route took
52 min 30 s, peak 34.2 GB.

3 Tree and timing closure
=========================

The tree stage inserted 5,487 hold buffers (F17: 5,576). Its hook built
2,451 leaf gates and 605 leaf buffers over 12,795 registers, with a spread
of 62.3 ps on the placement estimate after balancing. Global routing ended
with 0 overflow and 740.3 mm of wire (F17: 741.3 mm), and the detailed
route with 0 violations and 590.4 mm. The flow's final report read a worst
setup slack of +44.9 ps at SS before the closure rounds, +47.5 ps after
them, and +47.1 ps after the second round ran again.

The two closure rounds read the extraction once per corner. Their log
lines before and after the moves of each round are below::

    closure1, before:  setup +44.9 ps SS, hold +0.7 ps FF;  core_clk 246.5 to 326.4 ps (79.9 ps) at SS, 169.2 to 234.4 ps (65.2 ps) at FF; 50 pin slew misses
    closure1, after:   setup +44.9 ps SS, hold +8.2 ps FF;  core_clk 252.1 to 318.6 ps (66.6 ps) at SS, 170.0 to 230.9 ps (60.9 ps) at FF; 3 pin slew misses
    closure, before:   setup +36.3 ps SS, hold +4.0 ps FF;  core_clk 251.7 to 318.5 ps (66.8 ps) at SS, 169.8 to 230.9 ps (61.1 ps) at FF; 4 pin slew misses
    closure, after:    setup +36.3 ps SS, hold +10.1 ps FF; core_clk 251.7 to 318.5 ps (66.8 ps) at SS, 169.8 to 230.9 ps (61.1 ps) at FF; 0 pin slew misses

The round run again at 90% of the slew limit read the same figures before
and after its repair. Its repair buffered 13 nets with 14 buffers, split 5
nets of clock-gate enables behind 11 buffers, added 6 hold buffers, and
added or resized 31 cells in all.

The routed tree came out with less spread than F17's (79.9 against 88.8 ps
at SS, 65.2 against 80.4 ps at FF), so the first round put only 13 delay
buffers ahead of early leaf stages (F17: 936) and moved 2 late stages,
after three tail rounds that moved 246 leaf stages in all. It added or
resized 28 cells. The second round, which moves clock cells by threshold
only, moved none, split one net of clock-gate enables behind 5 buffers and
added or resized 11 cells.

4 Checks on the final layout
============================

The sign-off command's slack and electrical checks ran first on the
closure rounds' final database (``signoff run signoff/depth_completion.toml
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
but it repaired to 97% of the limit and then routed every signal net
again. On the first round's extraction the two enable pins above read
306.6 ps at SS, under 97% of the limit, and the new routes took them to
326.7 ps. The low-power derivative's run L1 met the same effect.

The second round therefore repairs to 90% of the limit, as the second
revision's round does (commit 31804ab), and was run again. The same two
checks on its database (output folder ``build/signoff/f18b-final``)
passed::

    PASS  electrical   13 of 13 items passed, 315 s
          slew/func/SS: 0 pins over; worst u_lane1/place10748/A 0.3013 ns (at most 0.32)
          slew/func/FF: 0 pins over; worst u_lane0/u_gate_delta/u_icg_leaf761/SE 0.2759 ns (at most 0.32)
    PASS  slack        45 of 45 items passed, 318 s
          setup/func/SS: 0.04713 ns, u_config_crossing/config_core[2]$_SDFFE_PP0P_/QN to u_lane2/weight_left_pair[6]$_DFF_P_/D
          hold/func/FF: 0.009433 ns, u_lane2/result_tag[15]$_DFFE_PN_/QN to u_lane2/cost_prior[14]$_DFF_P_/SI
    figures: period_ns=1.122 setup_slack_ns=0.04713 hold_slack_ns=0.009433

The figures below are those of the final database after the second round
ran again.

The layout check (``make check-layout``) passed 8 of 8:

======================  ===============================================
Figure                  F18, final
======================  ===============================================
Utilization             51.9% (cells and taps 12,762 um2, target 52%)
SLVT share              3.4% (3,059 of 89,817 cells)
Pin sides               669 ports, stream inputs west, outputs east
Scan chains             16, lengths 850 and 851 (chain 15: 387), 13,150
                        scan flops
======================  ===============================================

The own clock report (``make clock-report``, 498 s beside the clip
revision's ECO) passed 30 of 30. Its
core_clk figures, over the register and macro clock pins in both modes,
are below, in ps. The base's targets (at most 340 ps of insertion and 75 ps
of skew at SS) hold.

========  =========  ======
Corner    Insertion  Skew
========  =========  ======
SS        318.2      66.7
FF        230.6      60.7
TT        260.2      61.4
========  =========  ======

The layout picture is ``runs/f18_final.png``, of the same database.

5 Sign-off
==========

``make signoff-base NUM_CORES=14`` ran from the checkout at commit 31804ab
(the later changes are records only) from 04:32 to 05:25 UTC, alone on
the machine. It wrote the base's hand-off views (``make views-base``,
8 min, run beforehand beside the clip revision's closure round), compared
the feed points written again from the floorplan with the committed file,
and ran ``scripts/signoff.sh base``::

    SIGNOFF PASS depth_completion: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    6 passed, 0 failed

=============  =========  ==========================================================
Group          Result     Detail
=============  =========  ==========================================================
slack          pass       setup +47.1 ps at SS (func), hold +9.4 ps at FF; shift
                          setup +777.2 ps at SS
electrical     pass       0 pins over 320 ps: worst 301.3 ps at SS
clocks         pass       port registers within 38.7 ps of the mean at SS (836
                          registers, at most 56.1 ps); clock pin slew 50.2 ps
equiv          pass       13,194 of 13,194 registers against the synthesized
                          netlist
routing, lvs   pass       0 violations, 0 shorts, 0 of 91,736 signal nets open
drc            pass       0 markers judged (258 rules run)
power, ir      pass       85.09 mW at SS on the workload; VDD 2.12%, VSS 2.10%
mutants        pass       29 of 30 caught; 17 of 20 control mutants
faults         pass       5 of 5 planted faults seen to fail
=============  =========  ==========================================================

The own checks passed 6 of 6: scan shift (16 chains), clock report (30 of
30, figures as in section 4), layout check, reset simulation (226 of 226),
recursion reserve (+94.7 ps at ``u_lane2/result_tag[3]``, reserve 5.0 ps)
and the sign-off run. The run recorded the base's figures in
``runs/signoff.csv`` and ``doc/summary_base.rst`` was generated from its
report.

6 Not run
=========

The release bars (``make release-base``) were not run on F18. The clip
revision's ECO on F18 was stopped in its last stage (record *F18-ECO: clip
revision on the base with the core reset repair*), so that revision is
not signed off. The 1.0 GHz grade's layout (S3) is built to its tree stage
only. Its tree hook now moves port registers that lie far from their leaf
stage, and the tree stage reads its port registers at -24.3 to +42.1 ps
against the mean arrival at SS and -21.7 to +36.0 ps at FF on the
placement estimate (``make port-window``), inside the 50 ps window.

7 Superseded
============

The 22 asynchronous-clear flops of this RTL have no scan twin in ASAP7,
so they were on no scan chain and scan was not full. F19 (record *F19:
base laid out again with full scan*) lays the base out again with the RTL
that makes them scan flops again, and supersedes F18.
