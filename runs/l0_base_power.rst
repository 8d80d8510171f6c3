.. ==========================================================================
.. l0_base_power.rst  Base rebuilt from an empty build, power broken down
.. ==========================================================================

=====================================================
L0: base rebuilt and its power broken down
=====================================================

1 Run
=====

The build folder was empty when the run started, since the machine had
been replaced. The base was rebuilt with ``make closure`` from the layout
files of commit 7758418, which are those of F17 (commit 543912d and later
change none of them). Synthesis to the fill stage ran on 8 threads. The
closure rounds were then restarted on 12 threads, because on 8 threads the
first round's detailed route alone would have taken most of an hour; the
rounds start from the fill stage's database, which the restart keeps.

====================================================  ==========  =======
Stage                                                 Time        Threads
====================================================  ==========  =======
Synthesis                                             2 min       8
Floorplan                                             2 min       8
Placement (global, resize, detailed)                  21 min      8
Tree, with the tree hook and hold repair              20 min      8
Global route with repair                              21 min      8
Detailed route (peak 30.5 GB)                         1 h 36 min  8
Fill, final report and GDS                            9 min       8
Closure round 1                                       1 h 25 min  12
Closure round 2, final report and GDS                 1 h 17 min  12
====================================================  ==========  =======

2 Result
========

The rebuild came out as F17 at every point compared. The tree stage
inserted 5,576 hold buffers, as F17's did, and the first closure round
read the same figures before and after its repair::

    after repair, slow: worst setup slack 14.0 ps, worst hold slack 17.4 ps
    after repair, fast: worst setup slack 298.4 ps, worst hold slack 5.3 ps
    after repair: 0 pin slew misses; core_clk arrival 259.5 to 334.4 ps (74.9 ps) at SS, 178.5 to 248.7 ps (70.2 ps) at FF

The second round read, after its repair, the figures of F17's second
round as well::

    after repair, slow: worst setup slack 14.8 ps, worst hold slack 29.4 ps
    after repair, fast: worst setup slack 293.0 ps, worst hold slack 10.0 ps
    after repair: 0 pin slew misses; core_clk arrival 260.7 to 334.5 ps (73.8 ps) at SS, 178.6 to 248.9 ps (70.3 ps) at FF

The second round added or resized 125 cells, its detailed route ended
with 0 violations, and the flow's final report read a worst setup slack
of +11.09 ps at SS, all as in F17.

3 Power
=======

The sign-off command's power check (``signoff run
signoff/depth_completion.toml --only power``, an output folder of its own)
ran twice: on the fill stage's database before the closure rounds, and on
the closure rounds' final database, which is the signed base.

The two checks gave the figures below. The second is the signed base's
power, and equals F17's 85.26 mW, against which the derivative's goal is
set.

==================================  ==========================  ==========================
Group                               Fill stage, before closure  After the closure rounds
==================================  ==========================  ==========================
Total                               85.12 mW                    85.26 mW
Clock network                       18.28 mW                    18.41 mW
Registers (sequential)              8.19 mW                     8.18 mW
Logic (combinational)               3.75 mW                     3.77 mW
SRAMs, with 2 mW each added         54.90 mW                    54.90 mW
Outside the SRAMs                   30.22 mW                    30.36 mW
Internal                            49.79 mW                    49.93 mW
Switching                           8.76 mW                     8.94 mW
Leakage                             2.58 mW                     2.39 mW
Workload                            58,795 ns, 5,004.9 nJ       58,795 ns, 5,012.8 nJ
==================================  ==========================  ==========================

The run after the closure rounds (output folder
``build/signoff/l0-base-power``, 714 s on 3 threads) was taken at the
start of the session that followed the rebuild, from the same database.
The closure rounds' 936 delay buffers ahead of early leaf stages take
1.28 mW of the clock network, and their 142 hold buffers and resized
cells the rest of the difference; the leaf stages that the rounds moved
to RVT leak less, which is why leakage falls.

The check's notes say that the activity comes from a run without cell
delays, so glitch power is left out, and that the SRAMs' power is only
their Liberty power and the 2 mW added to each.

The figures by class, tree level and threshold voltage are those of the
specification, section 15.2 (``make power-breakdown``). The tree stage's
clock power on clock activity alone (``make tree-estimate``) reads::

    as built: clock network 19.00 mW (internal 12.60, switching 5.65), register clock pins 6.72 mW, core_clk arrivals 339.0 to 515.9 ps
    493 cluster drivers in BUFx8: clock network 12.80 mW (internal 6.85, switching 5.39), register clock pins 6.72 mW, core_clk arrivals 336.6 to 477.1 ps

The second line is a what-if on the same tree, and it decided step 1 of
the low-power derivative. The arrivals are the placement estimate's with
the platform's clock wire model, well above the routed ones.

4 Not run
=========

Only the power group of the sign-off command ran on the rebuilt base,
twice. The
other groups, the own checks and the release bars were not run again; the
sign-off and release runs of F17 stand. The 1.0 GHz grade's rebuild from
an empty build in one sequence was not started: with the base rebuilt
first for this breakdown, its stages (about three and a half hours on 12
threads, with one detailed route at a time) did not fit in the session.
