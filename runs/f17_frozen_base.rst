.. ==========================================================================
.. f17_frozen_base.rst  Base rebuilt with the fixed chain reorder
.. ==========================================================================

==============================================
F17: base rebuilt with the fixed chain reorder
==============================================

1 Run
=====

A clean clone of commit 9dd58b3 took F16's synthesis, floorplan and
placement (their content stamps unchanged) and ran ``make closure
WORK=build/flow NUM_CORES=14`` from the tree stage. The flow is F16's with
the chain reorder's fix of section 5 of the F16 record. The tree, routing
and first closure round ran from 00:53 to 02:08, when the session that ran
them ended with the first round's report step unfinished. That step and
the second round ran again from their saved databases on the next start
(02:21 to 02:54), since the content stamps of every stage were unchanged.
The second revision was then built on the result with ``make eco-layout``
(record *F17-ECO: clip revision on the frozen base*), and the sign-off
command and the own checks ran on both layouts from the project's checkout
(``scripts/signoff.sh base`` and ``eco`` with the run's folder as WORK).

2 Clock tree and timing closure
===============================

The two closure rounds read the extraction once per corner. Their log
lines, before and after the moves of each round, are below::

    closure1, before:  setup +41.0 ps SS, hold -28.9 ps FF; core_clk 245.5 to 334.4 ps (88.8 ps) at SS, 168.2 to 248.7 ps (80.4 ps) at FF
    closure1, after:   setup +14.0 ps SS, hold +5.3 ps FF;  core_clk 259.5 to 334.4 ps (74.9 ps) at SS, 178.5 to 248.7 ps (70.2 ps) at FF
    closure, before:   setup +14.8 ps SS, hold -9.6 ps FF;  core_clk 260.7 to 334.5 ps (73.8 ps) at SS, 178.6 to 248.9 ps (70.3 ps) at FF
    closure, after:    setup +14.8 ps SS, hold +10.0 ps FF; core_clk 260.7 to 334.5 ps (73.8 ps) at SS, 178.6 to 248.9 ps (70.3 ps) at FF

The first round put 936 delay buffers ahead of early leaf stages, moved 5
late stages to earlier leaf nets and repaired hold with 23 buffers, 971
cells added or resized in all. The second round, which moves clock cells
by threshold only, found nothing to move and added 119 hold buffers (125
cells added or resized). The flow's final report reads +11.1 ps of setup
at SS and no setup miss.

3 Layout
========

The figures of the base after each stage are listed below.

======================================  ======================  ======================
Figure                                  F16 (final)             F17 (final)
======================================  ======================  ======================
Hold buffers after the tree             5,578                   5,576
Hold buffers after global routing       26                      23
Global route                            0 overflow, 741.4 mm    0 overflow, 741.3 mm
Detailed route, base                    0 violations, 25 min    0 violations, 19 min
                                        41 s on 12 threads      45 s on 14 threads,
                                                                peak 31.7 GB
Detailed route, closure rounds          --                      0 violations, 21 min
                                                                12 s and 18 min 55 s,
                                                                peak 35.0 GB
Cells (no taps or macros)               91,315                  91,348
Cells and taps, area                    12,892.7 um2            12,894.9 um2
Utilization                             52.4%                   52.4%
Flow's power estimate at SS             171.7 mW                171.7 mW
Flow's worst drop, VDD and VSS          9.37 and 9.21 mV        9.48 and 9.04 mV
Worst setup at SS (flow)                +18.9 ps                +11.1 ps
======================================  ======================  ======================

The layer use after global routing (M2 to M7): 35.2%, 45.2%, 17.2%, 17.8%,
12.5% and 3.1%, with 0 overflow.

4 Sign-off of the base
======================

``scripts/signoff.sh base`` ran from the project's checkout with the run's
folder as WORK (commit efbe8eb, 7 threads, 03:47 to 04:33, beside the
second revision's first sign-off run). The sign-off command passed every
group but the faults, with the lock compared, and wrote runs/signoff.csv
(``--record``)::

    PASS  equiv        6 of 6 items passed, 165 s
    PASS  slack        42 of 42 items passed, 227 s
    PASS  electrical   13 of 13 items passed, 222 s
    PASS  drc          3 of 3 items passed, 1782 s
    PASS  lvs          7 of 7 items passed, 283 s
    PASS  power        ... 85.26 mW on the run test=workload, mode func, corner SS
    PASS  ir           2 of 2 items passed, 1122 s
    FAIL  faults       4 of 5 items passed, 701 s
          fail recursion_weakened: the command exited with 0 and did not print 'FAIL  recursion reserve: worst setup slack'
    SIGNOFF FAIL depth_completion (not signed off): 28 passed; failed: faults

The planted fault weakened lane 0's worst tag path, which on F17 kept
82.2 ps once weakened (286.5 ps before), above the 5 ps reserve. The fault
now weakens the worst tag path of any lane (lane 3, 143.0 ps before), and
the check then fails at -405.2 ps (commit 7efff03). The layout itself did
not change.

The sign-off figures of the base are listed below.

=====================================  ==========================================================
Figure                                 F17, sign-off command
=====================================  ==========================================================
Setup, func (SS / TT / FF)             +11.1 / +192.1 / +285.0 ps
Hold, func and shift (SS / TT / FF)    +29.1 / +15.4 / +5.8 ps
Setup, shift (SS)                      +745.9 ps
Worst setup path (SS)                  u_lane2/input_position[4] to u_lane2/u_input_skid/out_data[26]
Worst hold path (FF)                   u_lane1/cost_guide[16] to u_lane1/pick_guide[16]
Pin slew, worst                        313.5 ps at u_lane1/delta_base[25]/SI (SS), limit 320 ps
Static IR drop                         VDD 2.17% (13.7 mV), VSS 1.92% (12.1 mV), limit 3%
Power, workload at SS                  85.26 mW (macros 54.90 mW, clock 18.41 mW)
DRC, LVS                               0 violations, 0 shorts
Equivalence                            13,186 of 13,186 registers
Coverage, mutants                      99.6% lines, 98.8% branches; 29 of 30 mutants caught
=====================================  ==========================================================

The own checks passed beside it: scan shift (16 of 16 chains), clock
report, layout check, four-state reset simulation (226 of 226) and
recursion reserve (143.0 ps at least, lane 3). The clock report on the
routed layout, in ps (core_clk, 12,787 registers and 12 macro clock pins,
func and shift alike):

========  ======  ======  ======  ======  =====
Corner    Min     Mean    Max     Skew    Slew
========  ======  ======  ======  ======  =====
SS        259.6   285.8   334.0   74.5    77.5
FF        179.1   200.1   248.5   69.4    39.0
TT        207.0   229.4   276.7   69.8    49.0
========  ======  ======  ======  ======  =====

HCLK reads 109.2 to 118.7 ps at SS (skew 9.5 ps). Both base targets hold:
at most 340 ps of insertion at SS and 75 ps of skew.

5 Release run
=============

The sign-off command then ran on the same layout with the release bars
(``signoff run signoff/depth_completion.toml --release -j 6``, commit
564ab83, 05:45 to 06:38, beside the second revision's closure round). It
compared the figures with runs/signoff.csv and passed every group, the
planted faults included::

    PASS  faults       5 of 5 items passed, 845 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS depth_completion: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The base is signed off by this run. The one-page summary of the base
(*Depth completion engine: base revision summary*) is generated from its
report.

6 Frozen base
=============

The base is frozen at this run's final layout
(``closure/6_final.odb`` of run F17; flow of commit 9dd58b3): the macros,
pins, power grid and clock tree stay as they are, and the second revision
starts from it (record *F17-ECO: clip revision on the frozen base*).
Commits after 9dd58b3 changed ``flow/closure.tcl`` only in a mode that the
base's rounds do not use (``CLOSURE_CLOCK_MOVES = none``), in where the
mode settings are read and in log lines, and moved shared procedures into
``flow/hold_clocks.tcl``. The base's closure stamp was therefore renewed by
hand instead of running the rounds again, since they would write the same
database.

7 Sign-off from a clean checkout
================================

``make signoff NUM_CORES=12`` ran on a fresh clone of commit 19c66ca whose
``build`` links to the run's folder. Every content stamp of both revisions
read the same, so no stage ran again, and only the eco revision's views
were written anew (``views_eco.sha: inputs changed``). That clone lay
where the sign-off command finds no lock, so its base run was stopped, and
``scripts/signoff.sh base``, the step that ``make signoff`` runs next, ran
again from a fresh clone beside the project (6 threads, beside the eco
revision's run; ``signoff/pending`` was updated to commit 62ad08b during the
run, in rows of the eco revision only)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed
    SIGNOFF PASS depth_completion: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures equal the first runs' (setup +11.1 ps at SS, hold +5.8 ps at
FF, 85.26 mW, IR drop 2.17%, 91,348 placed cells, 0 DRC markers), and the
rows that it recorded in ``runs/signoff.csv`` are unchanged. Every own
check passed beside it (scan shift 16 of 16, clock report, layout check,
reset simulation, recursion reserve). The content stamps had been renewed
by hand after the flow changes listed in section 6 and in record
*F17-ECO2: clip revision rebuilt with the function fixed*, so the rounds
were not run again from this checkout.

8 Not run or not checked
========================

* The base was not built again from synthesis. F17 took F16's synthesis,
  floorplan and placement, whose content stamps were unchanged, and its
  closure rounds resumed from saved databases after a stop.
* The mutant draw of the sign-off run left four survivors: 28 (all) in
  ``rtl/config_crossing.sv:143``, and 97, 99 and 104 (control) in
  ``rtl/line_buffer.sv:88``, ``rtl/register_file.sv:214`` and
  ``rtl/depth_lane.sv:707``. The group passed (29 of 30 and 17 of 20). No
  check was added for them: each was traced to a change that no port shows
  in functional use (testbench README, section 5).
* The DRC deck ran on 92 of the die's 459 windows, as the sign-off command
  draws them.
