.. ==========================================================================
.. s2_grade_signoff.rst  1.0 GHz grade routed, closed and signed off
.. ==========================================================================

===============================================
S2: 1.0 GHz grade routed and signed off
===============================================

1 Run
=====

The grade went on from run S1's tree stage with the flow files of commit
caa6e8c and later, none of which touch the grade's stages up to the
closure rounds. The stages ran one at a time on the build of S1, each
reading core_clk's period back from the SDC that it wrote (1000 ps every
time):

===============================================  ==========  =======  ===========
Stage                                            Time        Threads  Peak memory
===============================================  ==========  =======  ===========
``make route-1ghz`` (global and detailed route)  38 min      14       32.7 GB
``make final-1ghz`` (extraction, report, GDS)    11 min      14       3.4 GB
``make closure-1ghz`` (two closure rounds)       1 h 12 min  12       about 32 GB
``make signoff-1ghz``: design file and views     5 min       14       --
``make signoff-1ghz``: sign-off and own checks   31 min      14       --
``make release-1ghz``                            31 min      14       --
===============================================  ==========  =======  ===========

The closure rounds run the released ``flow/closure.tcl`` as an edited copy
that sources the grade's flow constraints. The first round may move any
clock cell, the second only by threshold swaps with a hold margin of
10 ps, as for the base.

The plain sign-off ran on the files of commit bafb866 before its record
rows were committed; the first try stopped before the sign-off command,
because the grade's feed-point file was written under its own name and the
comparison with the committed file then differed in the banner line alone.
The file now keeps the committed name (``flow/1ghz/signoff.mk``). The
release run ran at commit bafb866 with the record committed.

2 Stages
========

=======================================  ============  ================  ================
Figure                                   Route, final  Closure round 1   Closure round 2
=======================================  ============  ================  ================
Worst setup at SS, flow report           +18.42 ps     +18.13 ps         +17.44 ps
Hold at FF, closure round's read         --            -5.9 ps before    +4.9 ps before
                                                       repair, +5.1      repair, +10.1
                                                       after             after
Pin slew misses, round's read            --            185 before,       65 before,
                                                       0 after           0 after
core_clk arrival spread at SS            --            83.7 to 69.5 ps   68.9 ps
Cells added or resized                   --            47                88
Detailed route violations                0             0                 0
Standard-cell utilization (flow)         52.57%        --                52.63%
=======================================  ============  ================  ================

The first round moved 7 and then 3 leaf stages, put 5 delay buffers ahead
of early leaf stages and moved 4 late stages to earlier leaf nets; the
slew split took 13 buffers on 2 nets. The second round moved no clock cell
and split 3 nets with 21 buffers. Global route ended with no overflow,
22.81% of the resources in use and 748.4 mm of wire; M3 was the fullest
layer at 45.32%.

3 Slack by path class
=====================

``make class-slack`` (``flow/class_slack.tcl``) timed each database at SS
with the grade's func constraints and the database's own extraction. The
table gives the worst slack of each class over the four lanes. *Before* is
run S0, the released base timed at 1.000 ns; *after* is the grade's final
layout after its closure rounds.

=======================================  =============  ============  ============
Class                                    Before (S0)    Route, final  After
=======================================  =============  ============  ============
Input skid, advance to pop enable        -110.9 ps      +38.0 ps      +37.0 ps
Stream inputs                            -50.9 ps       +31.8 ps      +25.3 ps
Cost stages (weights to weight pair)     -66.5 ps       +25.2 ps      +25.7 ps
Confidence (distance to slope)           -24.8 ps       +18.4 ps      +18.2 ps
Exchange FIFOs                           -6.6 ps        +50.4 ps      +44.2 ps
Output skid                              +7.6 ps        +31.8 ps      +25.3 ps
Recursion (result registers)             +21.0 ps       +109.1 ps     +103.3 ps
Line-buffer writes (macro inputs)        +32.6 ps       +96.5 ps      +95.2 ps
Line-buffer address registers            +54.3 ps       +81.2 ps      +79.9 ps
Window stage                             +157.7 ps      +81.4 ps      +79.9 ps
Stream outputs                           +215.7 ps      +201.7 ps     +200.2 ps
Register file (HCLK)                     +374.3 ps      +296.7 ps     +297.9 ps
Crossings, HCLK to core_clk              +623.9 ps      +595.1 ps     +596.2 ps
=======================================  =============  ============  ============

The stream-input class of lane 0 is the ``m_axis0_tready`` path into the
output skid. Every class that missed on the released base at 1.000 ns is
met, and none by an exception: the grade adds no multicycle or false path
to the released exceptions, and the weight stage from ``config_core``
closes by repair alone.

4 Worst paths, before and after
===============================

Before (run S0, released base at 1.000 ns), the four worst classes:

::

    u_lane2/input_position[4] -> u_lane2/u_input_skid/out_data[26]/D
      25  63.0  u_lane2/_12504_/Y (INVx6)        advance logic
      31 103.3  u_lane2/u_input_skid/place7879/Y (BUFx5)
      24 160.0  u_lane2/u_input_skid/place7878/Y (BUFx3)
                -110.9   slack (VIOLATED)

    u_config_crossing/config_core[1] -> u_lane0/weight_pair[25]/D
       6 137.0  u_lane0/_18736_/Y (INVx3)
       3 106.3  u_lane0/place9506/Y (BUFx3)
       8 116.3  u_lane0/place9505/Y (BUFx2)
                 -66.1   slack (VIOLATED)

    s_axis1_tuser -> u_lane1/u_input_skid/spare_data[55]/D
          285.0  clock network delay (launch, mean arrival)
          450.0  input external delay
      20  84.1  u_lane1/u_input_skid/place8365/Y (BUFx5)
          226.3  clock network delay (capture)
                 -50.9   slack (VIOLATED)

After (the grade's final layout), the worst core_clk paths from the full
report (``PATHS_FILE``); fanout, delay in ps and cell:

::

    u_lane2/result_distance[10] -> u_lane2/level_slope[8]/D          confidence
      launch clock 266.4, capture clock 219.7 + 21.2 reconvergence
       2  85.0  u_lane2/place11975/Y (BUFx3, RVT)
      55  68.8  u_lane2/place11088/Y (BUFx6f, RVT)
       2  57.8  place9746/Y (BUFx2, RVT)
       3 104.6  u_lane2/_13010_/Y (XNOR2x2, LVT)
                  +18.2   slack (MET)

    m_axis0_tready -> u_lane0/u_output_skid/out_data[43]/D             stream input
          273.2  clock network delay (launch, mean arrival)
          450.0  input external delay
      44  62.1  u_lane0/u_output_skid/place13328/Y (BUFx5, RVT)
       1 135.2  u_lane0/u_output_skid/_745_/Y (AND2x2, RVT)
          215.7  clock network delay (capture)
                  +25.3   slack (MET)

    u_config_crossing/config_core[1] -> u_lane3/weight_pair[95]/D      cost stage
       5  43.7  place13869/Y (BUFx8, SLVT)
       3  70.2  place13868/Y (BUFx6f, SLVT)
       9  76.7  u_lane3/place13866/Y (BUFx6f, SLVT)
      10  79.7  u_lane3/place13865/Y (BUFx5, RVT)
      launch clock 308.4, capture clock 234.0
                  +25.7   slack (MET)

The weight stage's fanout from ``config_core`` is now a chain of larger
buffers, three of them in SLVT, in place of the BUFx2 and BUFx3 of the
released repair. The confidence path, the grade's worst, is launched
46.7 ps after its capture clock, and its BUFx2 on a two-load net and the
capture side's large setup time (51.0 ps) leave the margin.

5 Clock
=======

The port registers' window against the mean core_clk arrival (``make
port-window``, 831 registers on stream and scan port paths, mean of 12,799
register clock pins), on the routed extraction; the window is 50 ps at
1.000 ns:

=============================  ============  ==================  ==================
Database, corner               Mean          Earliest register   Latest register
=============================  ============  ==================  ==================
Tree stage (S1), SS            290.7 ps      -20.0 ps            +43.5 ps
Route, final, SS               272.7 ps      -24.2 ps            +42.6 ps
Route, final, FF               193.8 ps      -23.1 ps            +36.3 ps
After closure, SS              272.9 ps      -24.1 ps            +42.6 ps
After closure, FF              193.9 ps      -22.7 ps            +36.2 ps
=============================  ============  ==================  ==================

The latest port register stays 7.4 ps inside the window at SS. No leaf was
moved towards the mean, since the window held as built. Sign-off's clock
group passed (16 of 16); its port skew figure was 39.8 ps.

The clock report of the sign-off run:

========  ========  ========  ========  ========  ======
Corner    Clock     Min       Mean      Max       Skew
========  ========  ========  ========  ========  ======
SS        core_clk  247.9     272.9     317.0     69.1
TT        core_clk  195.0     220.7     259.6     64.6
FF        core_clk  167.5     193.9     230.7     63.3
SS        HCLK      110.4     113.9     119.8     9.4
========  ========  ========  ========  ========  ======

6 Sign-off
==========

``make signoff-1ghz WORK=build/flow NUM_CORES=14`` built the grade's design
file, its views (read-back check 26 of 26), and the feed points again from
its floorplan (equal to the committed file), then ran the sign-off command
with ``--record`` and the own checks beside it:

::

    SIGNOFF PASS depth_completion_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    6 passed, 0 failed

``make release-1ghz`` at commit bafb866 then gave:

::

    SIGNOFF PASS depth_completion_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    6 passed, 0 failed

with the lock compared (3 of 3), the record compared with the rows that
the plain run wrote (16 of 16), and all 5 planted faults failing as they
should (clock detour, scan swap, unreset skid valid, turned macro, moved
pin). The figures of the release run:

==================================  ===========================================
Figure                              Value
==================================  ===========================================
Setup, func                         +18.2 ps SS, +157.2 ps TT, +228.0 ps FF
Hold, func                          +36.4 ps SS, +22.6 ps TT, +8.1 ps FF
Setup, shift                        +596.2 ps SS (the 1000 ps crossing bound)
Pin slew                            0 over, worst 305.4 ps at SS (``input235/A``)
IR drop                             VDD 2.36%, VSS 2.23% (limit 3%)
Power on the workload at SS         95.41 mW (clock 20.48 mW, macros 61.49 mW)
Throughput                          1000 pixels per lane per 1000 cycles
Equivalence                         13,186 of 13,186 registers against the
                                    synthesis; against the RTL, 2 of 41,884
                                    compare points (``holding[32]``, ``[33]``)
                                    rest on 64 random runs of 20,000 cycles
Gate-level simulation               24 of 24 runs
Routing, DRC                        0 router markers, 0 DRC violations
Cells                               91,800 placed, 12,755.8 um2 of cells
Die                                 43,290.5 um2, the released outline
==================================  ===========================================

The own checks: scan shift through 16 of 16 chains, the clock report
(30 passed), the layout check at 52.6% against the grade's bound of 50 to
54% with 4.3% SLVT (3,974 of 91,800 cells) and 669 ports on their sides,
the reset simulation (226 of 226) and the abstract comparison against the
committed dump of the released base (671 ports, 701 pin shapes equal).

The exception audit counts 14 exceptions against the base's 11, since the
three bounds that the grade's budgets file replaces are read twice (the
grade's constraints, section 14.2 of the specification). OpenSTA keeps one
of each; only the recorded figure is affected.

A clean clone of commit eff25da, whose build folder was the same build
with the grade's design file, views and feed-point file removed, then ran
``make signoff-1ghz WORK=build/flow NUM_CORES=7`` with an empty HOME. It
wrote the design file, the views (read-back check passed) and the feed
points again, found every layout stage of the grade current, and gave the
same verdict in 46 minutes, with ``runs/signoff.csv`` unchanged by
``--record``:

::

    SIGNOFF PASS depth_completion_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    6 passed, 0 failed

The grade's one-page summary, ``doc/summary_1ghz.rst``, was written from
the release run's report, the grade's global-route log and the release
run's clock report::

    python3 scripts/summary/make_summary.py --revision 1ghz --run S2 bafb866 \
        --signoff build/signoff/depth_completion_1ghz/report.json \
        --global-route build/flow/logs/asap7/depth_completion/1ghz/5_1_grt.log \
        --clock-report build/signoff/own_1ghz/clock_report/clock_report.json \
        --output doc/summary_1ghz.rst

7 Not run
=========

- The grade was not built from an empty build folder in one go; its stages
  ran across two sessions on the same build, each stage on its own
  stamped inputs.
- No RTL change and no floorplan step of the plan (the skid registers
  placed by region) was needed, so neither was tried.

8 Picture
=========

``runs/s2_final.png``: the grade's final layout, drawn by
``flow/picture.tcl`` (``make final-picture-1ghz``). Lanes are in colour,
the macros are labelled and the clock trunk is white.
