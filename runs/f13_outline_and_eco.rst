.. ==========================================================================
.. f13_outline_and_eco.rst  Pass on the 52% outline with the timing ECO
.. ==========================================================================

==================================================
F13: pass on the 52% outline with the timing ECO
==================================================

1 Run
=====

``make final WORK=build/flow4 NUM_CORES=8`` built the design from synthesis
into an empty folder on the flow of commit 3b7e311 (outline, setup margin)
up to placement. Its first tree stage (F13a, without the builder's wire
repair) was stopped; the tree stage that F13 uses was run in a trial
folder on F13's placement with the settings of commit 17edd2f
(``-repair_clock_nets`` back, ``-distance_between_buffers 60``) on 4
threads, and its database was taken into the run folder. Global routing,
detailed routing and the final stage then ran on 8 threads. ``make eco
WORK=build/flow4 NUM_CORES=14`` ran the two ECO rounds on the flow of
commit 6855f33, and ``make signoff`` followed (section 5). The RTL is that
of commit 9cfa886, frozen.

2 Base layout
=============

======================================  =============================================
Figure                                  Value
======================================  =============================================
Core, die                               163.188 x 261.09 um, 167.508 x 265.41 um
                                        (44,458 um2)
Utilization after global placement      43.9% (11,312 um2 of cells and taps, CI's
                                        floorplan check on the same netlist)
Tree stage (estimate)                   511 builder buffers, 2 long wires buffered,
                                        2,511 gate clones and 611 leaf buffers,
                                        leaf spread 37.4 ps after five balance
                                        rounds, mean register arrival 310.5 ps
Hold buffers                            12,399 after the tree, 1,696 after global
                                        routing
Global route                            0 overflow, 750.6 mm, M3 at 43.6%
Setup after global-route repair         +10.6 ps (flow estimate)
Detailed route                          0 violations after 6 iterations, 598.4 mm,
                                        901,483 vias, 49 min on 8 threads
Standard-cell area                      13,425 um2 (flow's final report less the
                                        macros), 52.1% of the free core
======================================  =============================================

The congestion after global routing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              683310        223329           32.68%             0 /  0 /  0
    M3              953708        415565           43.57%             0 /  0 /  0
    M4              731052        133084           18.20%             0 /  0 /  0
    M5              884522        175982           19.90%             0 /  0 /  0
    M6              720373         76575           10.63%             0 /  0 /  0
    M7              731496          8977            1.23%             0 /  0 /  0

Read by the ECO on the base layout's own extraction (first round's log)::

    before the ECO, slow: worst setup slack 15.8 ps, worst hold slack 29.7 ps
    before the ECO, fast: worst setup slack 280.0 ps, worst hold slack -0.9 ps
    before the ECO, typical: worst setup slack 201.2 ps, worst hold slack 12.8 ps
    before the ECO: 30 pin slew misses; core_clk arrival 263.4 to 352.3 ps
    (89.0 ps) at SS, 178.4 to 255.1 ps (76.7 ps) at FF

Setup is met on the base layout with 15.8 ps to spare; the 0.7 ps of F12
came back with the 10 ps margin and the larger core.

The hold repair after global routing fixed its real misses (-12.7 ps) in
about 100 iterations and 204 buffers, then spent about 1,500 buffers
lifting endpoints from 6 to 20 ps of slack, stalling at one endpoint at a
time (a macro write-data pin at 11.6 ps for over 200 iterations). A lower
hold margin at that stage, now that the ECO mends hold on the extraction,
would save most of them; it is not changed in this run.

3 ECO rounds
============

Each round reads the previous layout with the flow's own extraction
(``6_final.spef``), makes its moves and repairs, and routes every signal
net again from the guides (section 10.6 of the specification). Rounds 1
and 2 ran the script of commit 6855f33, whose late-stage moves judged a
target net by its driver's arrival; round 3 ran the script of commit
84b9491 with ``ECO_CLOCK_MOVES=threshold`` and ``ECO_HOLD_MARGIN=10``. The
rounds were run in that order on the same base, and round 2's variant was
renamed from ``eco`` to ``eco2`` when the third round was added. A rebuild
from the committed files runs all three rounds on the present script, so
its rounds 1 and 2 would not repeat these exactly.

Figures after routing are read on the round's extraction by the next
round (or, for the last one, by the sign-off run), at SS/FF:

=======  =========================================  ==========================================
Round    Moves                                      Result after routing
=======  =========================================  ==========================================
Base     --                                         setup +15.8 ps, hold -0.9 ps (FF), 30 pin
                                                    slew misses, arrival 263.4 to 352.3 ps
                                                    (89.0) / 178.4 to 255.1 ps (76.7)
1        1 clock driver upsized, 81 stages moved    setup +18.1 ps, hold -32.9 ps (FF), pin
         to earlier leaf nets, 13 delay buffers,    slew clean, arrival 269.1 to 356.1 ps
         8 slew buffers, 703 hold buffers; 729      (87.1) / 177.6 to 263.6 ps (86.0)
         cells added or resized; detailed route
         25 min on 14 threads
2        9 stages moved, 59 delay buffers, 361      setup +8.3 ps, hold -8.2 ps (FF), pin
         hold buffers; 420 cells; detailed route    slew clean, arrival 271.7 to 348.3 ps
         22 min                                     (76.6) / 181.4 to 258.4 ps (77.1)
3        threshold moves only, hold margin 10 ps    section 4
=======  =========================================  ==========================================

Before routing, each round estimated a spread of about 71 ps at SS and
68 to 70 ps at FF and +5 ps of hold at FF. The routed figures came out
worse: a stage moved onto a net whose driver stood 107 to 150 um away
arrived 50 ps later than its estimate (round 1's late tail, lane 3 weight
stage u_icg_leaf2380 at 316 ps at its input against 266 ps estimated),
and round 2's -8.2 ps of hold is a scan path whose launch stage it had
moved::

    u_lane3/window_left_state[19]$_SDFF_PN0_/CLK   clock network 179.0
    hold18994/Y (BUFx2_ASAP7_75t_R)                              229.0
    u_east_fifo3/slot1[20]$_DFF_P_/SI             clock network 231.2
    slack (VIOLATED)                                              -8.2

Since then a moved stage is judged at the target net's pin nearest to it
(commit bc6c74a, not yet used by a round), and the last round moves clock
cells only by threshold.

4 Third round
=============

With threshold moves only, one stage could move and none of the tail
stages could (the late ones are SLVT, the early ones RVT). The round
repaired hold with 10 ps of margin (203 hold buffers, +10.0 ps at FF
before routing) and routed again in 23 minutes with 0 violations. The
flow's final report gives 30,378 um2 of design area, or 13,524 um2 of
standard cells and taps.

5 Sign-off
==========

``make -j4 signoff WORK=build/flow4 NUM_CORES=12`` wrote the views (one
session a corner) and ran ``signoff run --record`` beside the own checks.
It ended SIGNOFF FAIL with 24 groups passed; setup, hold and clock-pin
slew passed, and the three rows that F12 had left for them in
``signoff/pending`` were therefore reported as stale. The new misses were
entered in ``signoff/pending`` after the run (commit 14c79a5), and the
sign-off run was started again with the list (section 6).

======================================  =============================================
Figure                                  Value
======================================  =============================================
Setup, SS                               +7.9 ps (sign-off's figure)
Hold, FF                                +6.8 ps
Pin slew                                19 pins over 320 ps at FF only, worst 332 ps
                                        (wire11298/A, clock gate clone SE pins on
                                        the scan_en tree); SS and TT pass
Clock-pin slew, TT                      passes (60 ps bar)
Static IR drop                          VSS 3.44% (21.7 mV) at clkbuf_leaf_59_core_clk
                                        (39.4, 152.3), against 3%; VDD 2.33%
Power, SS, workload                     86.0 mW
Cell area                               13,326 um2 (sign-off); 13,524 um2 with taps,
                                        52.5% of the free core (layout check)
Die, core                               44,458 um2, 42,607 um2
Wire                                    604.3 mm
DRC, LVS, routing                       pass
Scan shift, reset simulation            16 of 16 chains, 226 of 226 checks
Cells                                   100,073 (layout check), 3,026 SLVT (3.0%)
======================================  =============================================

The clock report on the routed layout, with extracted parasitics, in ps:

========  ======  ======  ======  ======  =====
Corner    Min     Mean    Max     Skew    Slew
========  ======  ======  ======  ======  =====
SS        272.8   296.5   348.8   76.0    72.4
FF        190.4   217.2   272.6   82.2    39.4
TT        219.0   243.8   297.1   78.1    50.8
========  ======  ======  ======  ======  =====

Shift mode gave the same figures. HCLK stays within 121.3 ps and 7.0 ps.
The insertion delay at SS passes (348.8 ps against 350 ps), skew passes at
SS and TT and misses at FF by 2.2 ps. The late end is lane 3's weight
stage (u_lane3/weight_guide[4] at 348.8 ps), the early end at FF lane 0's
cost stage (u_lane0/cost_upper[67] at 190.4 ps).

The IR miss is new (F12: 2.73%). The bump points did not change with the
outline: ``make power-sources`` on F13's floorplan writes the same 30
points a rail, since the generator places them from 25 um on a 50 um
pitch and the larger die holds the same ones. The drop peaks at a leaf
clock buffer at the west end of the middle band. The IR map was not read
further in this pass, so the cause is not established; the grid and the
bumps are for the next pass.

6 Second sign-off run
=====================

``WORK=build/flow4 NUM_CORES=12 scripts/signoff.sh`` ran the same sign-off
and own checks again on the same layout and views, with the new list
(commit 14c79a5), and wrote ``runs/signoff.csv`` again. It ended::

    SIGNOFF OPEN depth_completion (not signed off): 26 passed; open: ir,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

The sign-off command's own lines for the worst paths::

    setup/func/SS 0.007913 ns (at least 0), u_core_reset/second_stage$_DFF_PN1_/QN
        to u_lane2/u_gate_delta/u_icg_leaf1585/ENA
    hold/func/FF 0.006846 ns (at least 0), u_east_fifo3/slot1[37]$_DFF_P_/QN
        to u_lane3/g_upper_delta[0].neighbour[37]$_SDFF_PP0_/D
    setup/shift/SS 0.80399 ns (at least 0)
    hold/shift/FF 0.006846 ns (at least 0)
    slew/func/TT 50.835 ps (at most 60), u_lane1/g_upper_delta[0].neighbour[63]$_SDFF_PP0_/CLK;
        0 of 13186 pins over
    drop/VSS 3.4417 % (at most 3), 21.7 mV at clkbuf_leaf_59_core_clk (39.42, 152.28)
    drop/VDD 2.333 % (at most 3), 14.7 mV at u_lane1/u_gate_window/u_icg_leaf21 (156.114, 203.31)

Coverage 99.6% of lines and 98.8% of branches, mutants 96.7% (29 of 30)
and 85% of control mutants, as before (the RTL is frozen). The own checks
gave the same figures as in section 5; the clock report fails on the FF
skew, which ``signoff/pending`` lists.

7 Open
======

* Pin slew at FF on 19 scan_en pins, VSS drop, and FF skew by 2.2 ps, each
  in ``signoff/pending``.
* The hold repair after global routing spends most of its buffers past
  the real misses (section 2); with the ECO in place its margin can come
  down.
* ``make signoff`` has not run end to end from a clean checkout: F13's
  tree came from a trial folder, and its ECO rounds ran on three versions
  of the script (section 3).
