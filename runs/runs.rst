.. ==========================================================================
.. runs.rst  Table of flow runs
.. ==========================================================================

=================================
Depth completion engine: runs
=================================

1 Table
=======

Every flow run that decided something is listed below.
Slack is at SS with ideal clocks before the tree and propagated clocks
after it, in ps. Cell counts exclude taps, and area is standard-cell area
without macros. A dash means that the stage did not reach the figure.

=====  ===================  =========  ========  ========  ==========  =======  =======  ==========  ========================
Run    Stage reached        UPPER      WNS       TNS       Hold WNS    GR ovf   DRC      Cells       Area (um2)
=====  ===================  =========  ========  ========  ==========  =======  =======  ==========  ========================
F1     detailed place       5          -327.2    -12,091   -10.2       --       --       98,975      13,452 (core 163 x 259)
F2     synthesis            3          --        --        --          --       --       81,470      10,012
F3     floorplan (fail)     3          --        --        --          --       --       --          -- (core 155 x 248)
F4     detailed place       3          -46.8     -141.3    -9.7        --       --       81,182      11,176 (core 155 x 248)
F5     clock tree (trial)   3          -151.7    -15,936   -159.5      --       --       98,959      -- (skew 420 ps)
F6     clock tree (5x)      3          --        --        --          --       --       --          -- (median 454 ps)
F7     global route         3          -682.5    -139,882  -164.8      0        --       --          -- (747.5 mm of wire)
F8     clock tree (trial)   3          --        --        --          --       --       --          -- (median 390 ps, root buffer)
F9     clock tree (7x)      3          --        --        --          --       --       --          -- (median 331 ps, spread 100 ps)
F10    global route         3          -593.8    -130,292  -44.1       0        --       --          -- (hold repair stalled)
F11    global route         3          -592.5    -129,721  -10.1       0        --       --          -- (hold repair stalled)
F12    sign-off             3          -0.7      -1.1      -9.0        0        0        98,455      13,203 (core 155 x 248)
F13a   clock tree, stopped  3          -94.7     -25,142   -93.9       --       --       --          28,389 with macros (core 163 x 261)
F13    sign-off, ECO x3     3          +7.9      0         +6.8        0        0        100,073     13,326 (core 163 x 261)
F14    sign-off, clean      3          +8.2      0         +4.4        0        0        100,284     13,343 (core 163 x 261)
F15    closure round 1      3          +34.9     0         -4.6        0        0        89,950      12,798 (core 163 x 261)
F16    sign-off, stopped    3          +18.9     0         passed      0        0        91,315      12,893 (core 161 x 258)
F17    sign-off             3          +11.1     0         +5.8        0        0        91,348      12,699 (core 161 x 258)
F17E   ECO, failed          3          +17.0     0         +6.3        0        178      91,509      12,723 (core 161 x 258)
F17E2  ECO, open            3          +14.8     0         +6.2        0        137      91,540      12,726 (core 161 x 258)
G1-G5  ECO routing trials   3          --        --        --          --       --       --          -- (none routed clean)
F17E3  ECO, failed          3          +11.7     0         +5.9        0        0        91,540      12,726 (core 161 x 258)
F17E4  ECO, sign-off        3          +10.8     0         +6.5        0        0        91,547      12,727 (core 161 x 258)
R101   sign-off, empty      3          +11.1     0         +5.8        0        0        91,348      12,699 (F17 again; eco +10.8)
S0     timing at 1.000 ns   3          -110.9    --        --          --       --       --          -- (released base, read only)
S1     global route, trial  3          +10.2     0         --          0        --       91,665      12,938 with taps (grade, 1.000 ns)
S2     sign-off, grade      3          +18.2     0         +8.1        0        0        91,800      12,756 (grade, 1.000 ns)
L0     closure, power       3          +11.1     0         +10.0       0        0        --          -- (F17 again)
L1     closure, partial     3          +34.0     0         +10.5       0        --        86,916      12,441 with taps (low-power; slew fails)
F18    sign-off             3          +47.1     0         +9.4        0        0        89,817      12,567 (core 161 x 258)
F18E   ECO, stopped         3          +9.8      --        +7.1        0        --       --          -- (round's read; last stage stopped)
F19    sign-off             3          +9.2      0         +6.2        0        0        91,697      12,696 (core 161 x 258)
F19E   ECO, sign-off        3          +13.5     0         +4.7        0        0        91,912      12,724 (core 161 x 258)
S4     sign-off, failed     3          +5.3      0         +8.8        0        0        --          -- (grade, 1.000 ns; slew fails)
S5     closure round 2      3          +5.3      0         +10.0       0        0        --          -- (grade, 1.000 ns; last stage not run)
S6     sign-off, failed     3          +1.8      0         +8.2        0        1        --          12,855 (grade, 1.000 ns; 1 routing marker)
=====  ===================  =========  ========  ========  ==========  =======  =======  ==========  ========================

The setup figures of F10 and F11 are the flow's own. They rest on a bound
that the SDC written by the flow had widened to every HCLK path, and the
source SDC shows no such miss. The F12, F13 and F14 figures are the
sign-off runs'; F13's and F14's are after the three rounds of the timing
ECO. F14 is ``make signoff`` on a clean checkout, from synthesis to the
sign-off run. F15's figures are the first closure round's read of the
routed base, before its moves. F16's setup figure is the flow's final
report after the two closure rounds, and its hold passed the sign-off
command's slack group; its final netlist failed the equivalence check (the
chain reorder's fault, fixed in commit 9dd58b3). F17 rebuilds F16 from the
tree stage with that fix, on 14 threads from commit 9dd58b3, and its
figures are the sign-off command's on the final layout of its two closure
rounds (cell area without taps, as the command counts it). F17E is the
second revision built on F17's base by the clip ECO and one closure round
on its extraction, with the figures of its own sign-off run, which failed
(function at the clip enable's holding register, spacing markers and two
shorts at held clock wires, slew on 10 pins); its DRC column counts the
deck's markers. F17E2 rebuilds that revision with the netlist comparison's
constant fault fixed, the held clock wires' patches and slew repair to 90%,
with the figures of its sign-off run, which passed function, power and IR
drop and failed on slew at 11 pins and on spacing markers and two shorts at
held clock wires. G1 to G5 are trials on F17's base that route only the
nets that the ECO reaches and keep every other wire; each stopped with
DRT-1231, stalled or left markers at held wires, and none went to sign-off.
The trial stages of F17E2 and of G1 to G5 (``make eco-held`` and ``make
eco-changed``) were taken out of the flow after commit 543912d, where their
scripts can be read.
F17E3 routes every signal net of F17E2 once more with the clock nets held
as routing obstructions, with the figures of its sign-off run: drc passed
(the run failed only on that group's stale pending row), and routing (6
markers, 2 of them shorts), lvs (the 2 shorts) and slew (4 pins at SS,
322.1 ps) stayed open. F17E4 rebuilds the revision from its eco_route
stage with new cells kept clear of the held clock wires and the last
stage's slew split, with the figures of its sign-off run from a clean
clone, which passed every group.
R101 rebuilds both revisions from an empty build folder and signs them
off again with the figures of F17 and F17-ECO4. S0 times F17's routed base at 1.000 ns with the 1.0 GHz grade's
constraints and changes nothing; its WNS is the worst class's. S1 is the
grade's first run through a trial global route, with the flow's own slack
estimate at that stage. S2 takes the grade on from S1's tree stage through
detailed route and two closure rounds to sign-off at 1.000 ns, with the
figures of its release run at commit bafb866.
L0 rebuilds the base from an empty build folder through its closure rounds
and takes its power by class with the sign-off command's power check; its
slack is the flow's final report and its hold the second closure round's
read after repair. L1 is the
low-power derivative's first attempt, with the cluster drivers resized and
the capture registers gated, through both closure rounds; its figures are
the sign-off command's slack, electrical and power checks alone on its
final layout (77.44 mW), and its cells and area the layout check's.
F18 lays the base out again from an empty build with the RTL of the core
reset repair, with its second closure round run again at 90% of the slew
limit; its figures are those of its sign-off run (``make signoff-base``). F18E is the clip revision's ECO on F18's base,
stopped in its last stage; its figures are the closure round's read of
the eco_route extraction. F19 lays the base out again from an empty build with the RTL of
full scan (commit 9f130a2), in which the stream ready and valid registers
and the HCLK-sampled levels are scan flops again; its figures are those of
its sign-off run, and F18 and F18E are superseded by it. F19E is the clip
revision's ECO on F19 with the threshold swap step on its routed
database; its figures are those of its sign-off run (``make
signoff-eco``). S4 lays the 1.0 GHz grade out again from an empty build
on the RTL of full scan; its sign-off run passed slack and failed the
slew limit on scan-enable pins of leaf clock gates. S5 lays the grade out
again from an empty build with its last stage (commit 585506c); its
figures are the flow's final report and the closure round's read of the
last stage that it reached. S6 lays the grade out again from an empty build
with the same files through its last stage; its figures are those of its
sign-off run, which failed the routing group on one corner-spacing
marker.

RTL freeze was declared at commit 9cfa886 with UPPER_CANDIDATES = 3. F12 to
L1 use that RTL, and a functional change goes through the ECO revision.
The core reset repair (commit 7cea01f) mends two faults in the RTL of
every configuration, and commit 9f130a2 restores full scan on it, so F18
uses the repaired RTL and F19 and later runs the RTL of full scan, all with
UPPER_CANDIDATES = 3.

2 Records
=========

Each run that decided something has a record of its own in this folder:

* F1: *F1: trial placement, five candidates*
* F2 and F3: *F2 and F3: three candidates, new outline*
* F4: *F4: placement at three candidates*
* F5: *F5: first clock tree, trial*
* F6: *F6: clock tree builder settings, trial*
* F7: *F7: global route on F5, trial*
* F8: *F8: root buffer and leaf retapping, trials*
* F9: *F9: clock gates at the leaves, trials*
* F10: *F10: first pass with the builder's tree*
* F11: *F11: second pass with the leaf-gated tree*
* F12: *F12: first routed pass and sign-off run*
* F13a: *F13a: tree without the builder's wire repair*
* F13: *F13: pass on the 52% outline with the timing ECO*
* F14: *F14: make signoff from a clean checkout*
* F15: *F15: clock trunk on M6 and M7, chains by leaf stage*
* F16: *F16: closure flow on the outline derived again*
* F17: *F17: base rebuilt with the fixed chain reorder*
* F17E: *F17-ECO: clip revision on the frozen base*
* F17E2: *F17-ECO2: clip revision rebuilt with the function fixed*
* G1 to G5: *F17-ECO-ROUTE: routing trials of the clip revision on F17's base*
* F17E3: *F17-ECO3: clip revision routed again around obstructed clock nets*
* F17E4: *F17-ECO4: clip revision with its new cells clear of the clock wires*
* R101: *R101: both revisions signed off from an empty build*
* S0: *S0: released base at 1.000 ns by path class*
* S1: *S1: grade through a trial global route*
* S2: *S2: 1.0 GHz grade routed and signed off*
* L0: *L0: base rebuilt and its power broken down*
* L1: *L1: low-power derivative, first attempt*
* F18: *F18: base laid out again with the core reset repair*
* F18E: *F18-ECO: clip revision on the base with the core reset repair*
* F19: *F19: base laid out again with full scan*
* F19E: *F19-ECO: clip revision on the base with full scan*
* S4: *S4: 1.0 GHz grade laid out again with full scan*
* S5: *S5: 1.0 GHz grade rebuilt from empty with its last stage*
* S6: *S6: 1.0 GHz grade rebuilt from empty and taken to sign-off*

The releases, with the commits of their figures, are listed in the
*Release record*.
