.. ==========================================================================
.. f19_eco.rst  Clip revision on the base with full scan
.. ==========================================================================

==================================================
F19-ECO: clip revision on the base with full scan
==================================================

1 Run
=====

The clip revision is the functional ECO of ``eco/`` on the base's routed
database. With the base laid out again as run F19 (record *F19: base laid
out again with full scan*), ``make eco-synth`` and then ``make eco-layout
NUM_CORES=12`` ran from commit 9f130a2, the second from 18:08 UTC, beside
the mutant proofs on three cores. The ECO files are those of release 1.0;
the patched RTL is ``eco/rtl.patch`` on the present RTL. After the first
sign-off run failed (section 2), the threshold swap step of commit d4ff30a
followed the last stage on its routed database, and the last stage's
report and GDS ran again.

==============================================  ==========  =======  ==========
Stage                                           Time        Threads  Peak
==============================================  ==========  =======  ==========
``eco_route``: ECO, repair, route of every      44 min      12       35.2 GB
signal net around the held tree, report
Closure round on its extraction, route          36 min      12       34.7 GB
Last stage: split, clearance, route with the    41 min      12       36.6 GB
clock nets as obstructions, report and GDS
Threshold swap: extraction, swaps, report and   24 min      3        --
GDS again
==============================================  ==========  =======  ==========

2 Stages
========

- **ECO.** The ECO added 163 cells, 35 of them registers, and moved 225
  loads; two placement rounds left 0 of 163 cells too close to a clock
  wire, each at most 20.9 um from its plan. With the new nets on the
  global route the lanes' recursion reads +127.9 ps (lane 3) to
  +227.1 ps of setup slack at SS, and the design +9.2 ps of setup at SS
  and +0.5 ps of hold at FF. With the hold repair, 197 cells were added in
  all and 8 removed. The detailed route took 28 min and ended with 0
  violations.
- **Closure round.** On the eco_route extraction the round read -97.0 ps
  of setup at SS, -0.9 ps of hold at FF and 56 pin slew misses, with the
  tree at 70.4 ps of spread at SS. Its repair, at 90% of the slew limit
  and with a hold margin of 3 ps, split 4 nets behind 5 buffers, added or
  resized 30 cells, and read +8.7 ps of setup at SS, +3.1 ps of hold at FF
  and 0 slew misses on its estimate. 89,311 nets were routed again around
  4,394 held clock nets with 18,804 patches; the detailed route took
  28 min and ended with 0 violations.
- **Last stage.** On the round's extraction no instance pin was over
  95% of the slew limit; one output port (``m_axis0_tdata[29]``) was, and
  a port is not split. None of the 91,912 cells was too close to a clock
  wire. It routed 89,379 nets with 4,394 clock nets held as 280,597
  obstructions; the detailed route took 29 min and ended with 0
  violations. The flow's final report (``6_finish.rpt``, one session with
  several corners, not the sign-off's timing) reads a worst setup slack
  of -9.61 ps and a total of -15.07 ps.
- **First sign-off run.** ``make signoff-eco NUM_CORES=8`` at commit
  1306a62 (22:00 to 23:05 UTC) gave SIGNOFF FAIL with 27 groups passed
  and three failed:

  - *slack*: three stream input paths, ``s_axis<n>_tuser`` to
    ``u_lane<n>/u_input_skid/spare_data[73]`` (the clip bit of each input
    buffer), missed setup at SS by 17.7, 13.5 and 7.1 ps (lanes 2, 1, 0).
    The round had read them as met. Its constraints pick the port
    budgets' reference register (the one nearest the mean clock arrival)
    when they are read, and the round reads them before the parasitics:
    on the eco_route database so loaded with three corners, that
    register's clock arrived at 267.2 ps at SS, against 296.1 ps for the
    register that sign-off picks on the extracted tree with one corner
    loaded. The round therefore read every input path 29 ps better than
    sign-off. Each path carries two hold buffers that the ECO's hold
    repair added (+48.6 to +123.2 ps of hold through them at FF).
  - *frozen*: the except list still named the ten gates that F17's ECO
    swept; F19's ECO swept eight others (``FLW-2018`` in its log).
  - *faults*: the layout check's planted fault ran in the command's copy
    of the project, which leaves out built files over 1 MB once the
    project passes 3 GB, and the full scan check stopped on the missing
    synthesized netlist before it judged the macro.

  The other figures of that run (power 86.32 mW, hold +4.7 ps at FF,
  ECO comparison 240 of 250 changes) are superseded by the run below.
- **Threshold swap.** The ECO got a last step on the routed database
  (``flow/threshold_swap.tcl``, commit d4ff30a): it extracts the database
  in a session of its own, reads the parasitics ahead of the constraints
  with the slow and fast corners loaded, and gives SLVT twins to cells on
  the worst path of each endpoint under 12 ps of setup at SS, keeping a
  swap only where hold through the cell at FF stays at least 5 ps. So
  loaded, the three paths read -15.4, -11.3 and -4.8 ps, 2.3 ps better
  than sign-off. The step swapped six hold buffers that the ECO had
  added, two a path (``hold19149``, ``hold19150``, ``hold19157``,
  ``hold19158``, ``hold19161``, ``hold19162``, BUFx2 RVT to SLVT), and no
  cell of the base, so the change count does not grow. The paths then
  read +19.3, +26.2 and +21.1 ps (lanes 2, 1, 0), the design +13.5 ps
  of setup at SS, and hold at FF stayed at +4.7 ps. The flow's final report on the new
  database reads +13.47 ps (before: -9.61 ps). No wire moved, so only
  the final report and the GDS ran again (extraction 5 min, swap 3 min,
  report and GDS 16 min, on 3 threads).

3 Sign-off
==========

``make signoff-eco NUM_CORES=7`` ran from the checkout at commit d4ff30a
from 00:35 to 01:50 UTC, beside the base's release run on seven threads.
It ran the threshold swap step again from that commit's files (the same
six swaps), wrote the revision's hand-off views and read them back, and
ran ``scripts/signoff.sh eco``::

    SIGNOFF PASS depth_completion-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    6 passed, 0 failed

=============  =========  ==========================================================
Group          Result     Detail
=============  =========  ==========================================================
slack          pass       setup +13.5 ps at SS (func,
                          ``u_core_reset/second_stage`` to
                          ``u_west_fifo0/slot1[32]``), hold +4.7 ps at FF; shift
                          setup +735.4 ps at SS; output setup +78.7 ps at SS
                          (through the reset gate to ``m_axis2_tvalid``)
electrical     pass       0 pins over 320 ps: worst 305.9 ps at SS, 314.1 ps at FF
                          (``u_lane2/u_gate_weight/u_icg_leaf1167/SE``)
clocks         pass       port registers within 31.6 ps of the mean at SS (846
                          registers, at most 56.1 ps); clock pin slew 52.8 ps at
                          TT (at most 60)
equiv          pass       13,229 of 13,229 registers against the ECO's synthesized
                          netlist
frozen         pass       ports, pins, outline, placement, clock tree and the
                          grid layers kept; the except list allows the 8 swept
                          gates and 35 clock sinks
routing, lvs   pass       0 violations, 0 shorts, 0 of 93,846 signal nets open
drc            pass       0 markers judged (258 rules run)
power, ir      pass       86.32 mW at SS on the workload; VDD 2.60%, VSS 2.13%
mutants        pass       30 of 30 caught; 17 of 20 control mutants
faults         pass       5 of 5 planted faults seen to fail
exceptions     pass       11 exceptions; 10,412 endpoints under them
=============  =========  ==========================================================

The own checks passed 6 of 6:

* ECO comparison: 223 cells added, 8 removed, 0 moved, 9 resized, so
  240 changes of the 250 allowed; 0 macros, pins or special nets changed;
  4,394 clock nets with no wire changed other than the 35 leaf nets
  routed again for the new flops; 35 new scan flops, all on a chain;
* scan shift: 16 chains, 16 of 16 flushed, the new flops included;
* layout check: 9 of 9, utilization 52.5% (cells and taps 12,920 um2),
  SLVT share 2.5% (2,322 of 91,912 cells), 669 ports on their sides,
  13,207 of 13,207 scan flops on a chain, 22 synchronizer flops kept out;
* clock report: 30 of 30, with the core_clk figures below, in ps;
* reset simulation on the patched RTL: 226 of 226;
* the sign-off run.

========  =========  ======
Corner    Insertion  Skew
========  =========  ======
SS        332.7      70.7
FF        246.6      67.5
TT        274.3      65.1
========  =========  ======

The revision's limits (at most 350 ps of insertion and 80 ps of skew)
hold. The run wrote the revision's figures to ``runs/signoff.csv``.
``doc/summary_eco.rst`` was generated from its report (global route
figures from F19), and ``runs/f19e_final.png`` is the picture of its final
database (``flow/picture.tcl``).

4 Release run
=============

``make release-eco NUM_CORES=7`` ran on F19-ECO's final database from the
checkout at commit c78fa63, whose files for the revision are those of the
sign-off run, and ended::

    SIGNOFF PASS depth_completion-eco: 31 passed; not applicable: antenna, rebuilt, levels

The release bars applied, and the record that the sign-off run wrote was
compared (16 of 16 figures). The own checks passed 6 of 6 (scan shift,
clock report, layout check, reset simulation, ECO comparison and the
sign-off run). After the own checks had written their results, the
wrapper ``scripts/signoff.sh`` printed ``line 126: it: command not
found``: the script was changed on disk (commit 585506c, the grade's
results folder) while bash was still reading it. The verdict and the own
checks' results had been written before that line. The run's report and
log were kept in the build folder only, which was lost with the machine
later; the figures above are those read from them at the time.
