.. ==========================================================================
.. f19_full_scan.rst  Base laid out again with full scan
.. ==========================================================================

==========================================
F19: base laid out again with full scan
==========================================

1 Change
========

The core reset repair of commit 7cea01f gave 22 functional ``core_clk``
flops an asynchronous clear: the ready and valid registers of the eight
stream skid buffers and the six status levels of ``config_crossing`` that
the HCLK side samples. Synthesis mapped them to DFFASRHQNx1, which has no
scan twin in ASAP7, so they were on no chain (F18: 13,150 scan flops) and
scan was not full.

Commit 9f130a2 makes them plain scan flops again.

* Each ``s_axis<n>_tready`` and ``m_axis<n>_tvalid`` is its register
  (``in_ready_reg``, ``out_valid_reg``) gated by the core reset.
  ``reset_sync`` raises that reset as soon as ``core_rst_n`` falls, so the
  port is 0 from then until the synchronous release, and the register
  clears at a clock edge within the reset. The skid buffer's own logic
  reads the gated values.
* The six status levels take the core reset synchronously again. HCLK
  reads them only through ``sync_cell`` synchronizers, so a reset edge
  inside their setup window can make only a synchronizer's first stage
  metastable.

Synthesis now gives two asynchronous flops (the stages of ``reset_sync``),
and the scan swap 13,172 scan flops with 20 synchronizer flops kept out.
The floorplan and scan check gained the check 'full scan' (every sequential
cell outside the reset and clock-crossing synchronizers is a scan flop on a
chain). On the global placement of commit 4cde9b1's RTL (the F18 RTL,
``make 3_3_place_gp.odb`` in a separate build folder, 2 threads) it
failed::

    PASS  scan chains                  16 chains, one clock each, lengths 850 851 ... 387, 13150 of 13150 scan flops
    FAIL  full scan                    22 of 13172 functional flops outside the chains: u_config_crossing/done_core$_DFFE_PP0P_ (DFFASRHQNx1_ASAP7_75t_R); ...

and on this run's global placement it passed::

    PASS  scan chains                  16 chains, one clock each, lengths 852 852 853 ... 387, 13172 of 13172 scan flops
    PASS  full scan                    13172 functional flops, all scan flops on a chain; 22 synchronizer flops kept out

On this RTL the sign-off command's lock, design, bench, mutant and
coverage groups passed (bench 16 of 16, output folder
``build/signoff/f19-function``, 3 threads), and the four-state reset
simulation passed 226 of 226. The bench's checks of the ports 5 ps after
each fall of ``core_rst_n`` and on the first edge of the reset are among
the 16. The mutant draw leaves the same four mutations as on 7cea01f's
RTL, now numbered 29, 99, 101 and 106.

2 Run
=====

The build folder was empty, since the machine had been replaced. ``make
closure NUM_CORES=12`` ran from the RTL of commit 9f130a2 (the layout
files are those of F18) from 14:38 to 17:10 UTC, beside the function
groups, the CI run and the mutant proofs on the three other cores. This
machine routes about twice as fast as F18's.

====================================================  ==========  =======
Stage                                                 Time        Threads
====================================================  ==========  =======
Synthesis                                             1 min       12
Floorplan                                             2 min       12
Placement (global, resize, detailed)                  9 min       12
Tree, with the tree hook and hold repair              10 min      12
Global route with repair                              9 min       12
Detailed route (peak 31.3 GB)                         33 min      12
Fill, final report and GDS                            6 min       12
Closure round 1, with its final report                42 min      12
Closure round 2, final report and GDS                 41 min      12
====================================================  ==========  =======

3 Tree and timing closure
=========================

The tree stage inserted 3,815 hold buffers (F18: 5,487). Its hook built
2,436 leaf gates and 606 leaf buffers over 12,795 registers, with a spread
of 56.8 ps on the placement estimate after balancing. Global routing ended
with 0 overflow and 749.2 mm of wire (F18: 740.3 mm), and the detailed
route with 0 violations and 598.3 mm. The global router's congestion
report (``5_1_grt.log``)::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2        650352   227161     34.93%          0
    M3        912994   422684     46.30%          0
    M4        699060   126733     18.13%          0
    M5        856206   154419     18.04%          0
    M6        703935    85998     12.22%          0
    M7        711718    20397      2.87%          0
    Total    4534265  1037392     22.88%          0

The two closure rounds read the extraction once per corner. Their log
lines before and after the moves of each round are below::

    closure1, before:  setup +7.9 ps SS, hold -15.7 ps FF; core_clk 249.0 to 334.2 ps (85.2 ps) at SS, 169.3 to 249.7 ps (80.4 ps) at FF; 84 pin slew misses
    closure1, after:   setup +15.7 ps SS, hold +5.1 ps FF;  core_clk 263.4 to 333.3 ps (69.9 ps) at SS, 178.5 to 248.8 ps (70.3 ps) at FF; 3 pin slew misses
    closure, before:   setup +8.4 ps SS, hold -5.3 ps FF;   core_clk 260.8 to 330.5 ps (69.7 ps) at SS, 179.6 to 246.8 ps (67.2 ps) at FF; 13 pin slew misses
    closure, after:    setup +8.4 ps SS, hold +10.0 ps FF;  core_clk 260.8 to 330.5 ps (69.7 ps) at SS, 179.6 to 246.8 ps (67.2 ps) at FF; 0 pin slew misses

The routed tree spread more than F18's (85.2 against 79.9 ps at SS, 80.4
against 65.2 ps at FF), so the first round put 822 delay buffers ahead of
early leaf stages (F18: 13) and moved 6 late stages, after 40 tail rounds,
and added or resized 1,029 cells. Its detailed route took 28 min, peak
34.9 GB, with 0 violations. The second round, which moves clock cells by
threshold only, moved none, split 3 nets over 90% of the slew limit
behind 7 buffers and added or resized 259 cells. Its detailed route took
24 min, peak 34.3 GB, with 0 violations.

Setup at SS came out at +8.4 ps on the rounds' estimate, against +36.3 ps
on F18. The layout picture is ``runs/f19_final.png``, of the final
database (``make final-picture``).

4 Sign-off
==========

``make signoff-base NUM_CORES=12`` ran from the checkout at commit 9f130a2
from 17:12 to 18:07 UTC, beside the mutant proofs on three cores. It wrote
the base's hand-off views (``make views-base``), compared the feed points
written again from the floorplan with the committed file, and ran
``scripts/signoff.sh base``::

    SIGNOFF PASS depth_completion: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    6 passed, 0 failed

=============  =========  ==========================================================
Group          Result     Detail
=============  =========  ==========================================================
slack          pass       setup +9.2 ps at SS (func,
                          ``u_config_crossing/config_core[6]`` to
                          ``u_lane0/weight_pair[63]``), hold +6.2 ps at FF; shift
                          setup +739.9 ps at SS
slack, ports   pass       output setup +39.4 ps at SS, from
                          ``u_core_reset/second_stage`` through the reset gate
                          to ``m_axis2_tvalid``
electrical     pass       0 pins over 320 ps: worst 301.6 ps at SS, 313.6 ps at FF
clocks         pass       port registers within 33.0 ps of the mean at SS (838
                          registers, at most 56.1 ps); clock pin slew 58.6 ps at
                          TT (at most 60)
equiv          pass       13,194 of 13,194 registers against the synthesized
                          netlist
routing, lvs   pass       0 violations, 0 shorts, 0 of 93,631 signal nets open
drc            pass       0 markers judged (258 rules run)
power, ir      pass       85.58 mW at SS on the workload; VDD 2.59%, VSS 2.12%
mutants        pass       29 of 30 caught; 17 of 20 control mutants
faults         pass       5 of 5 planted faults seen to fail
exceptions     pass       11 exceptions; 10,390 endpoints under them (F18: 7,188)
=============  =========  ==========================================================

The endpoints under exceptions rose because the gated ready and valid
signals now carry the core reset into the enables of the skid buffers'
data registers and the lane logic behind them, which the 10 ns bound on
``core_rst_n`` in shift mode covers. The exceptions themselves are the
same 11.

The own checks passed 6 of 6:

* scan shift: 16 chains, 16 of 16 flushed;
* layout check: 9 of 9, utilization 52.4% (cells and taps 12,892 um2),
  SLVT share 2.5% (2,302 of 91,697 cells), 669 ports on their sides,
  chains of 852 and 853 flops (chain 15: 387), 13,172 of 13,172 scan
  flops, and full scan: 13,172 functional flops, all on a chain, 22
  synchronizer flops kept out;
* clock report: 30 of 30, with the core_clk figures below, over
  the register and macro clock pins in both modes, in ps;
* reset simulation: 226 of 226;
* recursion reserve: +127.9 ps at ``u_lane3/result_tag[3]`` (reserve
  5.0 ps);
* the sign-off run.

========  =========  ======
Corner    Insertion  Skew
========  =========  ======
SS        331.9      70.7
FF        244.8      67.2
TT        273.4      65.6
========  =========  ======

The base's targets (at most 340 ps of insertion and 75 ps of skew at SS)
hold. The run recorded the base's figures in ``runs/signoff.csv``, and
``doc/summary_base.rst`` was generated from its report.
