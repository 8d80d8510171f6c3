.. ==========================================================================
.. f14_clean_rebuild.rst  make signoff from a clean checkout
.. ==========================================================================

==================================================
F14: make signoff from a clean checkout
==================================================

1 Run
=====

A clean clone of commit a0c2e85 into an empty folder ran ``make signoff
WORK=build/flow NUM_CORES=14``: synthesis, floorplan, placement, tree,
global and detailed routing, the final stage, the three rounds of the
timing ECO, the views (one session a corner), and then the sign-off
command with ``--record`` beside the own checks. It took 3 h 05 min and
nothing else ran on the machine beside it but CI on 2 threads for its
first 27 minutes. The RTL is that of commit 9cfa886, frozen.

Commit a0c2e85 differs from F13's flow in two ways (section 10.4 and 10.6
of the specification):

* The core grid's vias stop 0.54 um above and below a macro instead of
  1.08 um, so the top rail of the row under lane 0's and lane 1's macros
  gets its vias from M5 (F13's worst VSS drop lay on that rail).
* The ECO repairs and splits pin slew to 90% of the 320 ps limit, since
  its session of three corners reads the fast corner's slew lower than
  sign-off does (F13: 300.7 ps against 332.0 ps at wire11298/A).

After the first sign-off run (section 5), ``signoff/pending`` was brought
up to date (commit 98736e1, which changes no flow input) and ``make
signoff`` ran again in the same folder; it rebuilt nothing and ran the
sign-off command and the own checks again (section 6).

2 Base layout
=============

======================================  =============================================
Figure                                  Value
======================================  =============================================
Core, die                               163.188 x 261.09 um, 167.508 x 265.41 um
                                        (44,458 um2)
Hold buffers                            12,399 after the tree, 1,698 after global
                                        routing
Global route                            0 overflow, 750.6 mm, M3 at 43.6%
Detailed route                          0 violations, 598.4 mm, 900,733 vias,
                                        26 min 47 s on 14 threads, peak 32.9 GB
Stage times                             global placement 3 min 53 s, tree 9 min,
                                        global route with repair 16 min 26 s,
                                        final report 5 min 6 s
======================================  =============================================

The base came out close to F13's (same hold buffer count after the tree,
two more after global routing, 750.6 mm of global route), with the tree
stage now run by the committed flow instead of a trial folder.

The congestion after global routing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              683310        223329           32.68%             0 /  0 /  0
    M3              953600        415869           43.61%             0 /  0 /  0
    M4              731010        133057           18.20%             0 /  0 /  0
    M5              884522        175670           19.86%             0 /  0 /  0
    M6              720373         76610           10.63%             0 /  0 /  0
    M7              731496          8957            1.22%             0 /  0 /  0
    Total          4704311       1033492           21.97%             0 /  0 /  0

3 ECO rounds
============

Read by each round on the previous layout's extraction (the ECO's log,
three corners in one session, SS/FF arrival of the core_clk sinks):

=======  =========================================  ==========================================
Round    Moves and repairs                          Result after routing
=======  =========================================  ==========================================
Base     --                                         setup +8.2 ps, hold -1.5 ps (FF), 28 pin
                                                    slew misses, arrival 263.7 to 353.7 ps
                                                    (90.0) / 178.7 to 255.3 ps (76.6)
1        1 clock driver upsized, 25 stages moved    setup +9.9 ps, hold -23.2 ps (FF), pin
         to earlier leaf nets, 137 delay buffers,   slew clean, arrival 275.8 to 351.6 ps
         26 slew buffers in 20 nets, 18 split       (75.9) / 182.4 to 261.9 ps (79.5)
         buffers, 398 hold buffers; 581 cells
2        37 stages moved, 25 delay buffers, 616     setup +7.2 ps, hold -25.2 ps (FF), pin
         hold buffers; 643 cells                    slew clean, arrival 274.2 to 351.5 ps
                                                    (77.3) / 186.8 to 259.6 ps (72.9)
3        threshold moves only (none possible at     section 5
         the tails), 242 hold buffers with 10 ps
         margin; 336 cells
=======  =========================================  ==========================================

Each round's detailed route took 20 min on 14 threads with 0 violations
(peak 35.3 GB). The late tail stays above the ECO's 345 ps target at SS
from round 1 on: its stages are SLVT already, and round 3 moves by
threshold only. The flow's final report gives 13,540 um2 of standard
cells and taps (52.6%).

In the last round two nets stay over 288 ps that neither repair_design
nor the split (which needs four loads) mends, and one pin reads over 320
ps at SS in the ECO's session after its hold buffers; sign-off found no
pin over its limit (section 5).

4 Clock report
==============

The project's clock report on the routed layout, with extracted
parasitics, in ps (core_clk, 12,787 registers and 12 macro clock pins):

========  ======  ======  ======  ======  =====
Corner    Min     Mean    Max     Skew    Slew
========  ======  ======  ======  ======  =====
SS        277.8   299.1   352.2   74.3    71.4
FF        193.5   218.4   272.8   79.3    39.0
TT        223.6   245.6   298.8   75.2    50.2
========  ======  ======  ======  ======  =====

Shift mode gives the same figures, and HCLK stays within 120.6 ps and 6.9
ps. Skew passes at every corner (F13: 82.2 ps at FF). The insertion delay
misses at SS by 2.2 ps at u_lane3/cost_upper[55]$_SDFF_PP1_/CLK, which
is also the latest sink at FF and TT. The ECO read 351.5 ps there before
its last round, whose threshold-only moves could not take it down, since
the tail's stages are SLVT already. The item is in ``signoff/pending``
under ``own:``.

5 First sign-off run
====================

The run that ``make signoff`` started ended::

    SIGNOFF FAIL depth_completion (not signed off): 25 passed; failed: ir,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

Both failures were stale rows of ``signoff/pending`` (F13's pin slew and
VSS drop), under which nothing failed any more. The lock was not compared,
since the clone's folder has no locked limits beside it (section 6). The
own checks: scan shift 16 of 16 chains, reset simulation 226 of 226,
layout check pass, clock report 28 of 30 (the SS insertion in func and
shift).

6 Second and third sign-off runs
================================

With the stale rows taken out and the SS insertion listed (commit
98736e1), ``make signoff`` in the same folder rebuilt nothing and ran the
sign-off again. It ended::

    SIGNOFF PASS depth_completion: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

The third run, ``WORK=<that folder>/build/flow NUM_CORES=14
scripts/signoff.sh`` from the project's own checkout at commit 98736e1,
read the same layout and views with the locked limits beside it, and
wrote ``runs/signoff.csv``. It ended::

    PASS  lock         2 of 2 items passed
    SIGNOFF PASS depth_completion: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Its figures equal the second run's, and its own checks gave the same
results (clock report 28 of 30, the SS insertion in func and shift).

The sign-off command's own lines (second run)::

    setup/func/SS 0.008156 ns (at least 0), u_core_reset/second_stage$_DFF_PN1_/QN
        to u_lane2/u_gate_delta/u_icg_leaf1585/ENA
    hold/func/FF 0.004445 ns (at least 0), u_lane3/result_tag[9]$_DFFE_PN_/QN
        to u_lane3/east_data[23]$_DFF_P_/D
    setup/shift/SS 0.81015 ns (at least 0)
    hold/shift/FF 0.004445 ns (at least 0)
    slew/func/FF 0 pins over; worst u_lane2/u_gate_window/u_icg_leaf1652/SE
        0.2955 ns (at most 0.32)
    slew/func/SS 0 pins over; worst u_lane1/u_line_buffer/even_state[101]$_DFFE_PP_/SE
        0.2877 ns (at most 0.32)
    drop/VSS 2.0797 % (at most 3), 13.1 mV at clkbuf_leaf_11_core_clk (10.962, 74.52)
    drop/VDD 2.3237 % (at most 3), 14.6 mV at u_lane1/u_gate_window/u_icg_leaf21 (156.114, 203.31)
    power total 85.7 mW on the run test=workload, mode func, corner SS
    size cells 77568 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

The worst VSS drop fell from 3.44% to 2.08% and moved from the rail under
lane 0's macros to a leaf clock buffer at the west edge of the lower
band; VDD is unchanged. The scan enable tree that missed the slew limit at
FF in F13 reads 295.5 ps there now.

======================================  =============================================
Figure                                  Value
======================================  =============================================
Setup, SS                               +8.2 ps (func), +810 ps (shift)
Hold, FF                                +4.4 ps (func and shift)
Pin slew                                0 pins over 320 ps; worst 295.5 ps at FF
Clock-pin slew, TT                      50.2 ps (clock report), 60 ps bar
Static IR drop                          VSS 2.08%, VDD 2.32%
Power, SS, workload                     85.7 mW
Cell area                               13,343 um2 (sign-off); 13,540 um2 with taps,
                                        52.6% of the free core (layout check)
Die, core                               44,458 um2, 42,607 um2
Wire                                    604.3 mm
Cells                                   100,284 (layout check), 2,555 SLVT (2.5%)
Coverage, mutants                       99.6% lines, 98.8% branches, 96.7% of
                                        mutants (85% of control mutants)
Scan shift, reset simulation            16 of 16 chains, 226 of 226 checks
======================================  =============================================

.. image:: f14_final.png
   :alt: Routed F14 layout: twelve line-buffer macros in two rows of six (abutting pairs), logic bands between them and at the north and south edges

The picture was drawn by ``make final-picture`` in the clone's folder and
scaled to 700 pixels with ImageMagick for this record.

7 Open
======

* Insertion delay at SS, 352.2 ps against 350 ps, in the project's clock
  report (``signoff/pending``). A further ECO round would need moves
  other than threshold steps at the tail (sizes or an earlier leaf net),
  and then a round to mend the hold that such moves cost once routed.
* The hold repair after global routing still spends most of its 1,698
  buffers past the real misses; its margin is unchanged.
* The ECO's three-corner session reads the fast corner lower than a
  session of that corner alone, in slew (section 1) and in clock arrival
  (FF spread 72.9 ps before round 3 in the ECO, 79.3 ps in the clock
  report). The ECO allows for the first with its slew margin only.
