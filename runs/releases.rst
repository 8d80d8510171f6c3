.. ==========================================================================
.. releases.rst  Release record of every revision
.. ==========================================================================

=================
Release record
=================

1 Releases
==========

The geodesic depth completion engine is implemented flat in ASAP7 at
891 MHz. It is released as a base, as a second revision built by a
functional ECO on the base's routed database (the clip revision), and as a
speed grade at 1.0 GHz on the base's outline. The releases are listed
below.

=======  ======================================  ====================
Release  Content                                 Runs of the figures
=======  ======================================  ====================
1.0      base and clip revision signed off       F17, F17-ECO4
1.0.1    both revisions from an empty build      R101
1.1      1.0 GHz grade                           S2
1.2      low-power derivative, in progress       pending
1.3      core reset repair and full scan on all  F19, F19-ECO, S4
         three, in progress
=======  ======================================  ====================

The RTL is frozen at commit 9cfa886 (``rtl/`` unchanged since), with
UPPER_CANDIDATES = 3. The clip revision's RTL and testbench changes are
patches in ``eco/``, which make applies to copies under ``build/eco``, so
``make`` still rebuilds the base. The outline was derived again at 52%
from F15's routed cell area once the hold buffers fell (specification,
section 10.1). It gives a core of 160.974 x 257.58 um and a die of
165.294 x 261.9 um, which every release keeps.

2 Release 1.0
=============

2.1 Content
-----------

Release 1.0 signs off both revisions. The base of run F17 is frozen at its
layout (macros, pins, power grid and clock tree). The clip revision of run
F17-ECO4 is built on it by a scripted ECO with 220 changes of the 250
allowed. In the clip revision a pixel that carries the ISP's clip flag
gives saturated distance and no depth (CONTROL bit 3, *Depth completion
engine: interface*, section 9). The records are *F17: base rebuilt with
the fixed chain reorder* and *F17-ECO4: clip revision with its new cells
clear of the clock wires*.

2.2 Commits of the figures
--------------------------

The figures of each revision come from the commits below.

=============  ========  ===============================  =========================  ===========
Revision       Run       Layout                           Sign-off                   Release run
=============  ========  ===============================  =========================  ===========
Base           F17       flow of commit 9dd58b3           clean checkout of 19c66ca  564ab83
Clip revision  F17-ECO4  flow of commit 6af24cf, last     clean clone of f61af77     fac8247
                         stage of commit f61af77
=============  ========  ===============================  =========================  ===========

The base's release run gave the same figures as its sign-off. Commit
fac8247 also holds the figures that the clip revision's sign-off wrote
with ``--record``.

2.3 Sign-off
------------

``make signoff`` on a clean clone of commit f61af77 found every stage of
both revisions current and gave SIGNOFF PASS for both, with every own
check passing. On a clean checkout of commit 19c66ca it had found every
stage of the base current. Both revisions also passed under the release
bars, with the lock and the record compared. The base passed them at
commit 564ab83 and the clip revision at commit fac8247, with 31 groups
passed. ``runs/signoff.csv`` holds the recorded figures of both.

The base's own checks were the scan shift (16 of 16 chains), the clock
report, the layout check, the reset simulation (226 of 226) and the
recursion reserve (at least 143.0 ps). The clip revision's were the ECO
comparison (220 of 250 changes, every clock net's wire unchanged), the
clock report, the scan shift through every chain with the new flops, the
layout check and the reset simulation, and it left no row in
``signoff/pending``. Every own check has a planted fault.

2.4 Stage times
---------------

The layout times at release 1.0 are given below, measured on this
machine.

=============  ==========  ==========================  ================  =======
Layout         Run timed   Start                       Time              Threads
=============  ==========  ==========================  ================  =======
Base           F16         F14's placement             about 2 h 10 min  12
Clip revision  F17-ECO4    its eco_route stage         about 2 h 10 min  8
=============  ==========  ==========================  ================  =======

2.5 Closed
----------

The items below were closed at release 1.0.

- The base (run F17) passed sign-off and was declared frozen. Its clock
  meets the base's own targets (334.0 ps at SS, skew at most 74.5 ps).
  Hold buffers are 5,576 after the tree and 23 after global routing
  (12,399 and 1,698 on F14).
- The clip revision (run F17-ECO4) passed sign-off. Its layout has 0
  routing markers, 0 DRC markers and 0 shorts (F17-ECO3: 6, 0 and 2), and
  its pin slew is at most 306.5 ps (F17-ECO3: 325.3 ps).
- The causes of F17-ECO3's open items were found and fixed. Its two
  shorts and one cluster of four markers were M2 scan-enable rails of new
  flops on the tracks of held leaf clock wires, and the ECO now keeps its
  new cells clear of the clock wires (``flow/pin_clearance.tcl``). Its
  slew misses were on one scan-enable net that the closure round had
  added, and the last stage now splits nets over 95% of the limit on the
  round's extraction (``flow/slew_split.tcl``).
- The one-page summaries were written (*Depth completion engine: base
  revision summary* and *Depth completion engine: eco revision summary*).
  The hand-off views of both revisions were written and read back (``make
  views-base``, ``make views-eco``), and the clip revision's views were
  written again for F17-ECO4 by that run's ``make signoff``.

2.6 Open
--------

The items below were open at release 1.0.

- The trial stages ``make eco-held`` and ``make eco-changed`` stopped with
  DRT-1231 and were not part of the flow (*F17-ECO2: clip revision rebuilt
  with the function fixed* and *F17-ECO-ROUTE: routing trials of the clip
  revision on F17's base*).
- The last stage's router ended with 1 end-of-line keep-out marker on M3
  against a held clock wire. The sign-off command's routing check found
  none there. Those checks are the command's own, and the project runs no
  second one.
- The cell count is about twice the 50,000 estimate with the smallest
  accepted number of upper candidates. Function was not trimmed.
- The base sign-off run's mutant draw left four survivors (28, 97, 99,
  104). Each was traced to a change that no port shows in functional use,
  and each gave the same outputs in every cycle of the twelve runs and 60
  more seeds when applied to a copy of the RTL, so no check was added for
  them (*depth_completion testbench*, section 5). No proof was run, and
  scan mode was not judged. The sign-off bars allow them (29 of 30 and 17
  of 20 caught).

3 Release 1.0.1
===============

3.1 Content
-----------

Release 1.0.1 changes no layout, and both revisions stay signed off with
the figures of release 1.0. It makes ``make signoff`` build every file
that the two configurations read, splits the sign-off into stages that
each fit inside one working session, takes the two trial stages out of
the flow and proves the mutants that the testbench leaves. The record is
*R101: both revisions signed off from an empty build*.

3.2 Commits of the figures
--------------------------

The release was shown from the commits below. The figures of both
revisions stay those of section 2.2.

=========================================  =======
Step                                       Commit
=========================================  =======
Layout files of the rebuild                543912d
``make signoff`` from a clean clone        b71a8bf
=========================================  =======

Every later commit keeps the layout files of commit 543912d. The pin
sides, layers and SLVT share of both revisions are taken from the layout
check on the layouts rebuilt from that commit, which are F17's and
F17-ECO4's again. The base's closure ended at +11.09 ps with the same ten
swept gates as F17, and the clip revision's last route ended at one
marker, as F17-ECO4's did.

3.3 Sign-off
------------

Both layouts were built into an empty build folder. A clean clone of
commit b71a8bf with an empty ``build/eco``, the lock beside it and an
empty HOME then ran ``make signoff WORK=build/flow NUM_CORES=14``. It built
the clip revision's patched sources and views and gave SIGNOFF PASS for
both revisions, with every own check passing and ``runs/signoff.csv``
unchanged by ``--record``:

::

    SIGNOFF PASS depth_completion: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS depth_completion-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The release bars were not run again, and the release runs of release 1.0
stand.

3.4 Stage times
---------------

From an empty build the sign-off is run in the stages below, each
restarting from the databases that the one before saved. The times were
measured on the rebuild from an empty folder that started from commit
543912d, on this machine (15 cores, 48 GB).

=====  ===============================================  ====================  =======
Stage  Command                                          Time                  Threads
=====  ===============================================  ====================  =======
1      ``make base-layout`` (synthesis to the closure   2 h 10 min, and
       rounds' GDS, and the base's views)               10 min for the views  12
2      ``make eco-layout``                              1 h 45 min            12
3      ``make signoff`` (views of the clip revision,    1 h 01 min            14
       its patched sources, both sign-offs)
=====  ===============================================  ====================  =======

Each detailed route peaks at about 31 to 36 GB, so no sign-off or second
route should run beside one.

3.5 Closed
----------

The items below were closed at release 1.0.1.

- Sign-off from an empty build. ``make signoff`` and ``make release``
  depend on every file that the configurations read: the clip revision's
  patched RTL, testbench and design file, the netlists, GDS and SPEF, the
  scan list of the new flops, the views and the power feed points. The
  feed points are written again from the floorplan and compared with the
  committed file.
- The trial stages ``make eco-held`` and ``make eco-changed`` and the five
  scripts that only they used are removed. Their records stay in ``runs/``
  and name commit 543912d, where the scripts can be read.
- The four mutants that the testbench leaves (28, 97, 99, 104) were put to
  sequential equivalence proofs at the ports (``make prove-mutants``,
  ``formal/mutants``, *depth_completion testbench*, section 5). With
  ``scan_en`` and ``test_mode`` at 0, mutants 28, 99 and 104 are proved
  equal (smtbmc with Yices, and again with z3). With the test pins free,
  mutants 104 and 99 change a port after a one-cycle core reset in test
  mode, which the testbench never drives. These stand as its weaknesses.

3.6 Open
--------

The items below were open at release 1.0.1.

- Mutant 97 is undecided in both modes at its time-out (no difference
  within 42 and 58 steps), and mutant 28 with the test pins free (55
  steps). An undecided proof is not a pass, so ``make prove-mutants``
  exits 1. The testbench cannot reach the two scan-mode counterexamples
  (mutants 99 and 104), because it holds both test pins at 0.
- The comment at the end of the closure round's routing step in
  ``flow/closure.tcl`` still names the removed trial stage. That file is
  hashed by the released stamps, so it stays as it is until a change of
  the released layout is due.
- The last stage's router ended with 1 end-of-line keep-out marker on M3
  against a held clock wire (F17-ECO4, and again on the rebuild). The
  sign-off command's routing check found none there. Those checks are the
  command's own, and the project runs no second one.
- The cell count is about twice the 50,000 estimate with the smallest
  accepted number of upper candidates. Function was not trimmed.

4 Release 1.1
=============

4.1 Content
-----------

Release 1.1 adds the 1.0 GHz speed grade. It runs the released function
at core_clk 1.000 ns on the released outline, pins, macro placement and
power grid (specification, section 14), so that its abstract takes the
base's place in the top floorplan. Its limits are in
``signoff/depth_completion_1ghz.limits.toml``, and the top's side of it is
given in *Depth completion engine: integration*, section 9. The record is
*S2: 1.0 GHz grade routed and signed off*.

The constraints in ``constraints/1ghz/`` set one period and derive the
stream budgets (450 and 400 ps) and the crossing bounds from it. The
grade's flow variants ``1ghz``, ``1ghz_closure1`` and ``1ghz_closure``
have stamps of their own, and the testbench and the power workload read a
design file at 1.000 ns (``build/1ghz/design.json``). Every stage reads
core_clk's period back from the SDC that it writes and stops unless it is
1000 ps. The released stamps hash none of these files.

The two released revisions are unchanged by release 1.1. Their layouts,
stamps, records and figures are those of releases 1.0 and 1.0.1, and at
release 1.1 ``make -n signoff`` on their build listed no layout stage.

4.2 Commits of the figures
--------------------------

The grade's figures come from the commits below.

====================================  =========================================
Step                                  Commit
====================================  =========================================
Layout (run S2)                       the grade's flow files of commit caa6e8c
                                      and later, which no later commit changes
                                      for its stages
Sign-off                              the files of commit bafb866
Release run (same figures)            bafb866
Sign-off from a clean clone           eff25da
====================================  =========================================

4.3 Runs
--------

Run S0 timed the released base at 1.000 ns by path class (``make
class-slack``, *S0: released base at 1.000 ns by path class*). Run S1 took
the grade through a trial global route with no overflow at 52.6%, and the
layout check's bound was fixed at 54% before the first detailed route
(*S1: grade through a trial global route*). Run S2 routed the grade with 0
violations, ran its two closure rounds and signed it off.

Repair at 1.000 ns in every stage closed every class of path. The classes
that S0 found short or close are compared below with the grade's final
layout (worst over the four lanes at SS, from *S2: 1.0 GHz grade routed
and signed off*, section 3).

=======================================  ===========  ============
Class                                    S0           S2, final
=======================================  ===========  ============
Input skid                               -110.9 ps    +37.0 ps
Cost stages (weight stage)               -66.5 ps     +25.7 ps
Stream inputs                            -50.9 ps     +25.3 ps
Confidence                               -24.8 ps     +18.2 ps
Recursion                                +21.0 ps     +103.3 ps
=======================================  ===========  ============

The confidence stage is the worst class, and the weight stage from
``config_core`` closes by repair alone. The grade needed no RTL patch, no
floorplan change and no timing exception beyond the released ones. The
port registers lie within -24.1 to +42.6 ps of the mean clock arrival at
SS, inside the 50 ps window, without moving a leaf.

The abstract comparison (``scripts/abstract_compare``) finds the grade's
outline and all 701 pin shapes equal to the released base's. It reads the
base from a committed dump (``flow/1ghz/released_abstract.txt``, written
by ``make abstract-reference``), so the grade signs off without the base's
layout.

4.4 Sign-off
------------

The grade passed sign-off three times, with its 6 own checks passing each
time.

==================================  ======  ==============================================
Command                             Groups  Conditions
==================================  ======  ==============================================
``make signoff-1ghz``               29      files of commit bafb866
``make release-1ghz``               30      commit bafb866, lock and record compared, 5 of
                                            5 planted faults failing
``make signoff-1ghz``               29      clean clone of commit eff25da with an empty
                                            HOME, 46 min on 7 threads
==================================  ======  ==============================================

The clean-clone run wrote the grade's design file, views and feed points
again. Setup is +18.2 ps at SS and hold +8.1 ps at FF. ``runs/signoff.csv``
holds the recorded figures, the one-page summary is *Depth completion
engine: 1.0 GHz grade summary*, and the views come from ``make
views-1ghz``.

4.5 Stage times
---------------

From an empty build the grade takes the stages below on this machine. Each
fits inside one working session, and only one detailed route runs at a
time.

=====  ===========================================  ==========  ======================
Stage  Command                                      Time        Threads
=====  ===========================================  ==========  ======================
1      ``make cts-1ghz`` (synthesis to the tree)    26 min      3 (beside another run)
2      ``make route-1ghz``                          38 min      14
3      ``make final-1ghz``                          11 min      14
4      ``make closure-1ghz``                        1 h 12 min  12
5      ``make signoff-1ghz`` (design file, views,   36 min      14
       feed points, sign-off)
=====  ===========================================  ==========  ======================

``make release-1ghz`` runs the grade's sign-off again with the release
bars in 31 min on 14 threads.

4.6 Closed
----------

The items below were closed at release 1.1.

- The 1.0 GHz grade (run S2) is signed off, as given in section 4.4.
- Both revisions stay signed off as in releases 1.0 and 1.0.1.

4.7 Open
--------

The items below were open at release 1.1. The first four stand as at
release 1.0.1.

- Mutant 97 is undecided in both modes at its time-out (no difference
  within 42 and 58 steps), and mutant 28 with the test pins free (55
  steps), so ``make prove-mutants`` exits 1. The testbench cannot reach
  the two scan-mode counterexamples (mutants 99 and 104), because it holds
  both test pins at 0.
- The comment at the end of the closure round's routing step in
  ``flow/closure.tcl`` still names the removed trial stage.
- The last stage's router ended with 1 end-of-line keep-out marker on M3
  of F17-ECO4, which the sign-off command's routing check did not find.
- The cell count is about twice the 50,000 estimate.
- The sign-off command's exception audit counts 14 exceptions on the grade
  against the base's 11, because it reads the three bounds that the
  grade's budgets file replaces as well as their replacements. OpenSTA
  keeps one of each, so only the recorded figure is affected.
- The grade's stages were run across two sessions on one build, not from
  an empty build in one sequence. The stage times of section 4.5 come from
  runs S1 and S2.

5 Release 1.2
=============

Release 1.2 is in progress for the low-power derivative (specification,
section 15). Its first attempt (run L1) reached 77.44 mW on its final
layout, under the goal of 80.0 mW, in the sign-off command's power check,
and passed its slack check, but failed its electrical check on 9
clock-gate enable pins at SS and 4 at FF (327.5 ps at worst against
320 ps). No sign-off run and no release run have been made.

6 Release 1.3
=============

6.1 Content
-----------

Release 1.3 is in progress. It lays every configuration out again on the
RTL that mends two faults at the core reset and keeps full scan (commit
9f130a2): each ``s_axis<n>_tready`` and ``m_axis<n>_tvalid`` is its
register gated by the core reset, so it is 0 as soon as ``core_rst_n``
falls, a pixel (0, 0) held across a core reset is dropped, and every flop
but the reset and clock-crossing synchronizers is a scan flop on a chain.
The outline, macro placement, power grid and each port's edge and layer
are those of release 1.0. The pins lie elsewhere along their edges
(*Depth completion engine: integration*, section 8.1). The records are
*F19: base laid out again with full scan*, *F19-ECO: clip revision on the
base with full scan*, *S4: 1.0 GHz grade laid out again with full scan*,
*S5: 1.0 GHz grade rebuilt from empty with its last stage* and *S6: 1.0
GHz grade rebuilt from empty and taken to sign-off*.

6.2 Commits of the figures
--------------------------

=============  ======  ===================================  ===============  ===========
Revision       Run     Layout                               Sign-off         Release run
=============  ======  ===================================  ===============  ===========
Base           F19     ``make closure`` at commit 9f130a2   9f130a2          d4ff30a
Clip revision  F19E    ``make eco-layout`` at 9f130a2, its  d4ff30a          c78fa63
                       threshold swap step at d4ff30a
Grade          S4      from commit c757771 to 1387ca3 (S4,  failed, 4d46bff  not run
                       section 1)
Grade          S5      from empty at commit 585506c,        not run          not run
                       stopped after the second closure
                       round
Grade          S6      from empty at commit 1f1da97 (flow   failed, 1f1da97  not run
                       files of 585506c), through the last
                       stage
=============  ======  ===================================  ===============  ===========

6.3 Sign-off
------------

=========================  ======  ============================================
Command                    Groups  Result
=========================  ======  ============================================
``make signoff-base``      29      SIGNOFF PASS, 6 of 6 own checks (F19)
``make release-base``      30      SIGNOFF PASS under the release bars, with
                                   F19's record compared, 6 of 6 own checks
``make signoff-eco``       27      SIGNOFF FAIL on slack, frozen and faults
                                   (first run, commit 1306a62)
``make signoff-eco``       30      SIGNOFF PASS, 6 of 6 own checks, 240 of 250
                                   changes (commit d4ff30a)
``make release-eco``       31      SIGNOFF PASS under the release bars, with
                                   F19-ECO's record compared (16 of 16), 6 of
                                   6 own checks (commit c78fa63; record
                                   *F19-ECO*, section 4)
``make signoff-1ghz``      --      SIGNOFF FAIL on the electrical group: 63
                                   scan-enable pins of leaf clock gates over
                                   320 ps at SS, 78 at FF (S4, commit 4d46bff)
``make signoff-1ghz``      29      SIGNOFF FAIL on the routing group: 1
                                   corner-spacing marker on M4 against the
                                   HCLK root net; 28 groups passed, 5 of 5
                                   own checks (S6, commit 1f1da97)
=========================  ======  ============================================

6.4 Open
--------

- The grade is not signed off on the present RTL. S4's second closure
  round left scan-enable nets of leaf clock gates over the slew limit;
  the grade's last stage (``1ghz_slew``, commit 585506c) splits and routes
  them again. S6 rebuilt the grade from empty through that stage, and its
  sign-off failed the routing group on one corner-spacing marker between
  a rerouted net and a held clock wire. The route mend step (commit
  389776e, its net list and window check of commit 6a173b4) routed such
  nets again on S6 with 0 markers; ``make signoff-1ghz`` and ``make
  release-1ghz`` have not run on its database. Release 1.3 is not
  declared, and
  the grade's last signed-off layout is S2 of release 1.1 (commit
  bafb866), built from the RTL before the core reset repair, which still
  takes a tuser beat held across a core reset as pixel (0, 0) and keeps
  the stream ports live for up to a core_clk cycle after ``core_rst_n``
  falls.
- The closure rounds read the constraints before the parasitics, so the
  port budgets count from a reference register picked on the unextracted
  tree (29 ps early at SS on F19-ECO's eco_route database). The clip
  revision mends what that hid by its threshold swap step; the script is
  unchanged, since the released stamps hash it.
- The items of section 4.7 stand, except that the grade's stages have now
  run from an empty build in one session (run S4).

7 Sign-off flow
===============

``make signoff WORK=build/flow NUM_CORES=14`` builds the base to GDS
(``make final``) and closes its timing with the scripted ECO rounds on the
routed database (``make closure``, specification, section 10.6). It then
builds the clip revision on that layout with ``make eco-layout``. The
patched RTL is synthesized with the base's settings, ``eco/clip_eco.tcl``
copies the change into the routed database and keeps its new cells clear
of the clock wires, and one closure round with the tree frozen and held
repairs it on its extraction. A last stage splits slow nets and routes
every signal net again around the clock nets, which are held as routing
obstructions.

``make signoff`` then writes the hand-off views of both revisions (``make
views``) and builds the clip revision's patched RTL, patched testbench and
design file (``make eco-rtl eco-tb``). It writes the power feed points
again from the floorplan and compares them with the committed file.
Finally it runs ``scripts/signoff.sh base`` and ``scripts/signoff.sh eco``
side by side on half the threads each. Each runs the sign-off command with
``--record`` on ``signoff/depth_completion.toml`` or
``signoff/depth_completion_eco.toml``, and beside it the project's own
checks, which cover what the command does not measure (section 8).

Every stage is redone only when the content of its inputs changes, and
``make -n signoff`` lists only the stages that are stale. ``make release``
runs both sign-offs again with the release bars (``--release``), which
compare the figures with the record that the plain runs wrote.

The sign-off targets are listed below.

==============================================  ==================================================
Target                                          Action
==============================================  ==================================================
``make signoff``, ``make release``              both revisions, side by side
``make signoff-base``, ``make signoff-eco``     one revision on every thread
``make release-base``, ``make release-eco``     one revision on every thread, release bars
``make signoff-1ghz``, ``make release-1ghz``    the 1.0 GHz grade
``make signoff-lp``, ``make release-lp``        the low-power derivative
``make signoff-all``                            ``make signoff``, then ``make signoff-1ghz``, then
                                                ``make signoff-lp``, from the committed files
==============================================  ==================================================

From an empty build ``make signoff-all`` takes longer than one working
session. Each stage target restarts where the last one stopped.

The flow stages are ``make synth``, ``make floorplan``, ``make place``,
``make cts``, ``make route``, ``make final`` and ``make closure`` (the
timing closure rounds, as flow variants beside the base). The clip
revision adds ``make eco-rtl``, ``make eco-tb``, ``make eco-synth``,
``make eco-trial`` (the clip revision up to global routing), ``make
eco-layout`` and ``make eco-compare``, and the views come from ``make
views-base`` and ``make views-eco``. The checks and reports are ``make
check-floorplan``, ``make place-report``, ``make picture``, ``make
final-picture``, ``make power-sources``, ``make clock-report``, ``make
recursion-reserve``, ``make check-layout``, ``make reset-xsim`` and ``make
scan-shift``.

The 1.0 GHz grade has the same stages with the suffix ``-1ghz`` (``make
synth-1ghz`` to ``make closure-1ghz``, ``make grt-1ghz`` for its trial
global route, ``make views-1ghz``, ``make check-layout-1ghz``, ``make
clock-report-1ghz``). The low-power derivative's stages end in ``-lp`` (``make
synth-lp`` to ``make closure-lp``). ``make class-slack`` times a database
by path class. ``make prove-mutants`` runs the mutant proofs outside CI
(about an hour on three cores). ``flow/hold_report.tcl`` classes the hold
buffers of a tree stage's database by endpoint and corner. Outputs go to
``build/flow/`` unless ``WORK`` is given.

8 Own checks
============

The project's own checks run beside the sign-off command and are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Own check
     - Measures
     - Seen to fail on
   * - ``scripts/scan_shift``
     - a pattern flushed through each of the 16 scan chains of the final
       netlist in Icarus, with the ECO's new flops behind the flops that it
       lists (``--added``)
     - a swapped SI pair (chain 3)
   * - ``scripts/reset_xsim``
     - no control output unknown after each reset, four-state, in Icarus
       (patched RTL for the clip revision)
     - an RTL copy with one output reset removed
   * - ``scripts/clock_report``
     - insertion delay (350 ps), skew (80 ps) and clock-pin slew on every
       register and macro clock pin, at SS, FF and TT, in func and shift
     - a register detoured through buffers and an untapped macro
   * - ``scripts/check_floorplan.tcl``
     - utilization (52% on the final layout, at most 54% on a placed
       database as CI runs it), SLVT share (35%), pin sides, signal
       layers, macro placement and scan chain structure
     - a macro turned to R180 or R90
   * - ``scripts/recursion_reserve``
     - setup slack at SS on the recursion, the best stage and the
       line-buffer write data, at least the clip revision's cost plus 5 ps
       (base only)
     - a database with the smallest cells on the worst tag path of any
       lane
   * - ``scripts/eco_compare``
     - the clip revision against the base: at most 250 cells added,
       removed, moved or resized, macros, pins, special wires and clock
       nets kept, new flops on existing leaves and chains
     - a database with a moved macro and an added clock buffer
   * - ``scripts/abstract_compare``
     - the 1.0 GHz grade against the released base, read from its
       committed dump: die and core outline and every pin shape equal
     - a database with one pin moved by four tracks, and an edited or cut
       dump

Each check is also a ``[[fault]]`` entry of the sign-off configuration,
which plants the bad input in a copy of the project and expects the check
to fail.

9 Sources of the figures
========================

Each target is measured by the check named below, which also gives the
details of the figures. The grade's own
limits, where they differ from the base's, are those of the specification,
section 14.1.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Target
     - Source
     - Detail
   * - Core clock, hold
     - sign-off slack
     - Setup in func mode at SS. Hold is checked at SS and FF in both
       modes, and the table gives the FF figure.
   * - Shift mode
     - sign-off slack
     - Setup in shift mode. The grade's +596.2 ps is on the crossing bound
       of 1000 ps.
   * - Insertion delay, skew
     - clock report
     - The base's own targets are 340 ps and 75 ps. The insertion target
       of 340 ps is kept for the clip revision.
   * - Port registers
     - port window, sign-off clocks
     - Within 5% of the period of the mean arrival, 50 ps for the grade.
       Measured on the grade alone.
   * - Pin slew
     - sign-off electrical
     - The clip revision's worst is 302.9 ps at SS and 306.5 ps at FF, the
       grade's 305.4 ps at SS.
   * - Function
     - sign-off equivalence
     - Base: 13,186 of 13,186 registers. Clip revision: 13,221 of 13,221
       registers against the patched synthesis, and the patched RTL proved
       except 2 holding-register points, which rest on 64 random runs, with
       24 of 24 gate-level runs. Grade: 13,186 of 13,186 registers against
       its synthesis, and against the RTL 2 holding-register points
       (``holding[32]``, ``[33]``) rest on 64 random runs of 20,000
       cycles, with 24 of 24 gate-level runs.
   * - Static IR drop
     - sign-off ir
     - 3% per rail. The grade is judged with 2.25 mW per SRAM.
   * - DRC, LVS
     - sign-off
     - No class beyond a stock block's. The clip revision and the grade
       also have 0 routing markers.
   * - Power
     - sign-off power
     - At SS on the released workload, the grade at 1.000 ns.
   * - Throughput
     - sign-off bench
     - At least 990 pixels per lane per 1000 cycles.
   * - Size
     - sign-off size
     - Placed cells against an estimate of about 50,000.
   * - Die area
     - sign-off goals, abstract comparison
     - The grade's outline and 701 pin shapes are equal to the base's.
   * - Utilization, SLVT share
     - layout check
     - SLVT cells: 2,066 of 91,348 (base), 2,077 of 91,547 (clip
       revision), 3,974 of 91,800 (grade).
   * - Pin sides
     - layout check
     - 669 ports: ``s_axis*`` west on M4, ``m_axis*`` east on M4, the rest
       north on M5. Equal on every revision.
   * - Layers
     - layout check, sign-off routing
     - Signal routing on M2 to M7, no signal wire above M7. M8 and M9
       carry the supply mesh alone.
   * - Scan
     - scan shift
     - The clip revision's chains hold 851 to 856 flops, with 35 new flops
       behind their listed flops.
   * - Reset
     - reset simulation
     - 226 of 226 checks passed, with no control output unknown after
       reset. The clip revision is simulated on its patched RTL.
   * - Recursion reserve
     - recursion reserve
     - Base only, at least 143.0 ps against the clip change's cost plus
       5 ps at SS.
   * - Second revision
     - ECO comparison, sign-off frozen
     - 220 changes (209 added, 10 removed, 1 resized). Macros, pins,
       special nets and 4,533 clock nets unchanged, and 35 leaf nets routed
       again for the new flops.
