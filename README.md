# depth_completion

The geodesic depth completion engine of a phone camera SoC. It fills sparse
dToF depth samples out to a dense 4K60 depth map, guided by the camera's
YCbCr image, in four lanes of 960-pixel strips at one pixel per cycle, with
twelve SRAM macros as line buffers. The block is implemented flat in ASAP7
at 891 MHz. It ships in two revisions: the base, and a second one, built
by a functional ECO on the base's routed database, in which a pixel that
carries the ISP's clip flag gives saturated distance and no depth
(CONTROL bit 3, interface specification section 9).

![Routed base, run F17: lanes in colour, macros labelled, clock trunk in white](runs/f17_final.png)

**Release 1.1 is declared at this commit.** It adds the 1.0 GHz speed
grade: the base's function on the released outline, pins, macro placement
and power grid at core_clk 1.000 ns, signed off in run S2 with SIGNOFF
PASS (29 groups, and 30 under the release bars at commit bafb866) and
every own check passing, setup +18.2 ps at SS and hold +8.1 ps at FF
(section *1.0 GHz grade*). The two released revisions are unchanged: their
layouts, stamps, records and figures are those of releases 1.0 and 1.0.1,
and `make -n signoff` on their build lists no layout stage.

Release 1.0.1 (both revisions from an empty build) was shown from an empty build (record *R101: both revisions
signed off from an empty build*). Both layouts were built into an empty
build folder and came out as F17 and F17-ECO4 again. A clean clone of
commit b71a8bf with an empty `build/eco`, the lock beside it and an empty
HOME then ran `make signoff WORK=build/flow NUM_CORES=14`, which built the
second revision's patched sources and views and gave SIGNOFF PASS for both
revisions (29 and 30 groups), with every own check passing and
`runs/signoff.csv` unchanged by `--record`. The release bars were not run
again; the release runs of release 1.0 stand.

The targets and the measured figures of both revisions are listed below.

- Base figures: run F17. The layout comes from commit 9dd58b3's flow. Its
  sign-off ran from a clean checkout of commit 19c66ca, and its release run
  (same figures) at commit 564ab83.
- Eco revision figures: run F17-ECO4. The layout comes from commit
  6af24cf's flow, with the last stage of commit f61af77. Its sign-off ran
  from a clean clone of commit f61af77, and the record is commit fac8247.
- Pin sides, layers and SLVT share: the layout check on the layouts
  rebuilt from an empty build from commit 543912d, which are F17's and
  F17-ECO4's again (closure at +11.09 ps and the same ten swept gates as F17, and the second revision's last route ending at one marker, as F17-ECO4's).

- 1.0 GHz grade figures: run S2. The layout comes from the grade's flow
  files of commit caa6e8c and later, which no later commit changes for
  its stages; its sign-off ran on the files of commit bafb866, and its
  release run (same figures) at commit bafb866.

Records are in `runs/`, with the layout picture of each revision and of
the grade (`runs/s2_final.png`).

The grade's own limits, where they differ from the specification column,
are given in its column (specification, section 14.1).

| Target | Specification | Base (F17) | Eco revision (F17-ECO4) | 1.0 GHz grade (S2) | Source |
|---|---|---|---|---|---|
| Core clock | 891 MHz (1.122 ns) at SS; the grade 1.0 GHz (1.000 ns) | setup +11.1 ps (func) | +10.8 ps (func) | +18.2 ps (func) at 1.000 ns | sign-off slack |
| Hold | SS and FF, both modes | +5.8 ps (FF) | +6.5 ps (FF) | +8.1 ps (FF) | sign-off slack |
| Shift mode | 100 MHz | +745.9 ps setup | +746.7 ps setup | +596.2 ps setup (crossing bound of 1000 ps) | sign-off slack |
| Insertion delay | at most 350 ps, every corner (340 ps on the base, kept for the ECO) | 334.0 SS, 248.5 FF, 276.7 TT | 338.7 SS, 252.3 FF, 280.9 TT | 317.0 SS, 230.7 FF, 259.6 TT | clock report |
| Skew | within 80 ps, every corner (75 ps on the base) | 74.5 SS, 69.4 FF, 69.8 TT | 79.0 SS, 73.3 FF, 73.8 TT | 69.1 SS, 63.3 FF, 64.6 TT | clock report |
| Port registers | within 5% of the period of the mean arrival (50 ps for the grade) | -- | -- | -24.1 to +42.6 ps at SS, -22.7 to +36.2 ps at FF | port window, sign-off clocks |
| Pin slew | 320 ps | worst 313.5 ps | worst 302.9 ps at SS, 306.5 ps at FF | worst 305.4 ps at SS | sign-off electrical |
| Function | final netlist equals its RTL | 13,186 of 13,186 registers | 13,221 of 13,221 registers against the patched synthesis; the patched RTL proved except 2 holding-register points, which rest on 64 random runs; 24 of 24 gate-level runs | 13,186 of 13,186 registers against its synthesis; against the RTL, 2 holding-register points (`holding[32]`, `[33]`) rest on 64 random runs of 20,000 cycles; 24 of 24 gate-level runs | sign-off equivalence |
| Static IR drop | 3% per rail (the grade with 2.25 mW per SRAM) | VDD 2.17%, VSS 1.92% | VDD 2.20%, VSS 1.93% | VDD 2.36%, VSS 2.23% | sign-off ir |
| DRC, LVS | no class beyond a stock block's | 0, 0 shorts | 0, 0 shorts, 0 routing markers | 0, 0 routing markers | sign-off |
| Power | -- | 85.26 mW at SS on the workload | 85.98 mW at SS on the workload | 95.41 mW at SS on the workload at 1.000 ns | sign-off power |
| Throughput | at least 990 pixels per lane per 1000 cycles | 1000 | 1000 | 1000 | sign-off bench |
| Size | about 50,000 cells, estimated | 91,348 placed | 91,547 placed | 91,800 placed | sign-off size |
| Die area | at most 44,460 um2; the grade at most 43,291 um2 | 43,290 um2 | 43,290 um2 | 43,290 um2, outline and 701 pin shapes equal to the base's | sign-off goals, abstract comparison |
| Utilization | 52% of the free core; the grade at most 54% | 52.4% | 52.5% | 52.6% | layout check |
| SLVT share | at most 35% of cells | 2.3% (2,066 of 91,348) | 2.3% (2,077 of 91,547) | 4.3% (3,974 of 91,800) | layout check |
| Pin sides | stream inputs west, outputs east, control, clocks and resets north | 669 ports: `s_axis*` west on M4, `m_axis*` east on M4, the rest north on M5 | the same 669 ports and sides | the same | layout check |
| Layers | M1 to M7 for signal, M8 and M9 for power | signal routing M2 to M7, no signal wire above M7; M8 and M9 carry the supply mesh alone | the same | the same | layout check, sign-off routing |
| Scan | 16 chains, flushed | 16 of 16 | 16 of 16 (851 to 856 flops, 35 new flops behind their listed flops) | 16 of 16 | scan shift |
| Reset | no control output unknown after reset | 226 of 226 | 226 of 226 (patched RTL) | 226 of 226 | reset simulation |
| Recursion reserve | the clip change's cost plus 5 ps at SS | 143.0 ps at least | -- | -- | recursion reserve |
| Second revision | at most 250 cells added, removed, moved or resized; macros, pins, grid and clock tree kept | -- | 220 (209 added, 10 removed, 1 resized); macros, pins, special nets and 4,533 clock nets unchanged, 35 leaf nets routed again for new flops | -- | ECO comparison, sign-off frozen |

## RTL freeze

The RTL is frozen at commit 9cfa886 (`rtl/` unchanged since), with
UPPER_CANDIDATES = 3. The second revision's RTL and testbench changes are
patches in `eco/`, applied by make to copies under `build/eco`, so `make`
still rebuilds the base. The outline was derived again at 52% from F15's
routed cell area once the hold buffers fell (specification, section 10.1):
a core of 160.974 x 257.58 um and a die of 165.294 x 261.9 um.

## Closed and open

Closed at this commit:

- The 1.0 GHz grade (release 1.1, run S2): SIGNOFF PASS from `make
  signoff-1ghz` (29 groups), from `make release-1ghz` at commit bafb866
  (30 groups, the lock and the record compared, 5 of 5 planted faults
  failing) and from `make signoff-1ghz` on a clean clone of commit eff25da
  with an empty HOME (29 groups, 46 minutes on 7 threads, which wrote the
  grade's design file, views and feed points again), with its 6 own
  checks passing, `runs/signoff.csv` recorded,
  its one-page summary `doc/summary_1ghz.rst` and its views from `make
  views-1ghz`.
- Both revisions, as in release 1.0: the base (run F17) with SIGNOFF PASS
  under the release bars (commit 564ab83) and from a clean checkout
  (commit 19c66ca), and the second revision (run F17-ECO4) with SIGNOFF
  PASS from a clean clone of commit f61af77 and under the release bars
  (commit fac8247), every own check passing and `runs/signoff.csv`
  recorded. Their one-page summaries are `doc/summary_base.rst` and
  `doc/summary_eco.rst`.
- Sign-off from an empty build: `make signoff` and `make release` now depend on
  every file that the configurations read (the second revision's patched
  RTL, testbench and design file, netlists, GDS, SPEF, the scan list of
  the new flops, the views and the power feed points, which are written
  again from the floorplan and compared with the committed file). Run
  R101 built both layouts from an empty folder and signed both revisions
  off from a clean clone of commit b71a8bf with an empty `build/eco`.
- The trial stages `make eco-held` and `make eco-changed` and the five
  scripts that only they used are removed. Their records stay in `runs/`
  and name commit 543912d, where the scripts can be read.
- The four mutants that the testbench leaves (28, 97, 99, 104) were put to
  sequential equivalence proofs at the ports (`make prove-mutants`,
  `formal/mutants`, testbench README section 5). With `scan_en` and
  `test_mode` at 0, 28, 99 and 104 are proved equal (smtbmc with Yices,
  and again with z3). With the test pins free, 104 and 99 change a port
  after a one-cycle core reset in test mode, which the testbench never
  drives: these stand as its weaknesses.

Open:

- Mutant 97 is undecided in both modes at its time-out (no difference
  within 42 and 58 steps), and mutant 28 with the test pins free (55
  steps). An undecided proof is not a pass, so `make prove-mutants` exits
  1. The bench cannot reach the two scan-mode differences, since it holds
  both test pins at 0.
- The comment at the end of the closure round's routing step in
  `flow/closure.tcl` still names the removed trial stage. That file is
  hashed by the released stamps, so it stays as it is until a change of
  the released layout is due.
- The last stage's router ended with 1 end-of-line keep-out marker on M3
  against a held clock wire (F17-ECO4, and again on the rebuild). The
  sign-off command's routing check found none there. Those checks are the
  command's own, and the project runs no second one.
- The cell count is about twice the 50,000 estimate with the smallest
  accepted number of upper candidates. Function was not trimmed.
- The sign-off command's exception audit counts 14 exceptions on the
  grade against the base's 11, because it reads the three bounds that the
  grade's budgets file replaces as well as their replacements. OpenSTA
  keeps one of each, so only the recorded figure is affected.
- The grade's stages were run across two sessions on one build, not from
  an empty build in one sequence; the stage times above come from runs S1
  and S2.

## 1.0 GHz grade

The grade runs the released function at core_clk 1.000 ns on the released
outline, pins, macro placement and power grid (specification, section 14,
limits in `signoff/depth_completion_1ghz.limits.toml`), so that its
abstract takes the base's place in the top floorplan. It is signed off
(run S2, record *S2: 1.0 GHz grade routed and signed off*, figures in the
target table). The top's side of it is in the integration notes, section 9.

- Constraints in `constraints/1ghz/` set one period and derive the stream
  budgets (450 and 400 ps) and the crossing bounds from it. The grade's
  flow variants `1ghz`, `1ghz_closure1` and `1ghz_closure` have stamps of
  their own, the bench and the power workload read a design file at
  1.000 ns (`build/1ghz/design.json`), and every stage reads core_clk's
  period back from the SDC that it writes and stops unless it is 1000 ps.
  The released stamps do not hash any of these files.
- Run S0 timed the released base at 1.000 ns by path class (`make
  class-slack`): lane 2's input skid -110.9 ps, the weight stage
  -66.5 ps, the stream inputs -50.9 ps, the recursion +21.0 ps. Run S1 took
  the grade through a trial global route (no overflow, 52.6%) and fixed the
  layout check's bound at 54% before the first detailed route.
- Run S2 routed the grade with 0 violations, ran its two closure rounds
  and signed it off. Repair at 1.000 ns in every stage closed every class:
  the worst is the confidence stage at +18.2 ps, the weight stage from
  `config_core` closes by repair at +25.7 ps, and the stream inputs at
  +25.3 ps. The grade needed no RTL patch, no floorplan change and no
  timing exception beyond the released ones. The port registers lie
  within -24.1 to +42.6 ps of the mean clock arrival at SS, inside the
  50 ps window, without moving a leaf.
- The abstract comparison (`scripts/abstract_compare`) finds the grade's
  outline and all 701 pin shapes equal to the released base's, read from
  a committed dump of the base (`flow/1ghz/released_abstract.txt`,
  written by `make abstract-reference`), so the grade signs off without
  the base's layout.

From an empty build the grade takes the stages below on this machine;
each fits inside one working session, and only one detailed route runs at
a time.

| Stage | Command | Time | Threads |
|---|---|---|---|
| 1 | `make cts-1ghz` (synthesis to the tree) | 26 min | 3 (beside another run) |
| 2 | `make route-1ghz` | 38 min | 14 |
| 3 | `make final-1ghz` | 11 min | 14 |
| 4 | `make closure-1ghz` | 1 h 12 min | 12 |
| 5 | `make signoff-1ghz` (design file, views, feed points, sign-off) | 36 min | 14 |

`make release-1ghz` runs the grade's sign-off again with the release bars
(31 min on 14 threads). `make signoff-all` rebuilds and signs off every
result from the committed files: `make signoff` for both revisions, then
`make signoff-1ghz`. From an empty build that is longer than one working
session, and each stage target above restarts where the last one stopped.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, interface (both revisions), integration notes and design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and its self-test |
| `tests/cases/` | case files written by the model's generator |
| `tests/faults/` | bad inputs that the sign-off configuration plants for each own check |
| `formal/` | equivalence proofs of the mutants that the testbench leaves |
| `eco/` | the second revision: RTL and testbench patches, the ECO script on the routed base, and its make rules |
| `tb/` | self-checking top-level testbench and SRAM model |
| `constraints/` | SDC by mode (`func`, `shift`) and by interface, and the 1.0 GHz grade's in `constraints/1ghz/` |
| `flow/` | flow settings and scripts on OpenROAD-flow-scripts |
| `scripts/` | own checks (layout and floorplan, clock report, four-state reset simulation, scan shift simulation, recursion reserve, the ECO's change count), the summary generator, and the CI and sign-off steps |
| `signoff/` | sign-off configuration of each revision and of the 1.0 GHz grade, the specification's limits, generated bump feed points, and the list of open items |
| `runs/` | table of runs, a record of each deciding run, and the sign-off figures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and Yosys, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts and
the ASAP7 platform in `$FLOW_HOME`, KLayout, Python 3, and ImageMagick for
the layout picture.

## Use

The test command, which CI runs:

    make ci

It runs the model's self-test, regenerates the cases and compares them,
runs the four-state reset simulation, runs `signoff run
signoff/depth_completion.toml --only lock,design,bench,mutants,coverage`,
takes the flow through global placement with its constraint, macro and
supply checks, runs `signoff run --early` on the placed database, and runs
the floorplan and scan check. It ends with a line `N passed, M failed`.
On a clean clone of commit 316b790 with an empty HOME it passed 7 of 7
steps on 8 threads in 13 minutes. The later commit changes the README
only.

Sign-off:

    make signoff WORK=build/flow NUM_CORES=14

builds the base to GDS (`make final`), closes its timing with the scripted
ECO rounds on the routed database (`make closure`, section 10.6 of the
specification), builds the second revision on that layout (`make
eco-layout`: the patched RTL is synthesized with the base's settings,
`eco/clip_eco.tcl` copies the change into the routed database and keeps
its new cells clear of the clock wires, one closure round with the tree
frozen and held repairs it on its extraction, and a last stage splits
slow nets and routes every signal net again around the clock nets held
as routing obstructions), writes the hand-off views of both (`make
views`), builds the second revision's patched RTL, patched testbench and
design file (`make eco-rtl eco-tb`), writes the power feed points again
from the floorplan and compares them with the committed file, and then
runs `scripts/signoff.sh base` and `scripts/signoff.sh eco` side by side
on half the threads each: the sign-off command with `--record` on
`signoff/depth_completion.toml` and `signoff/depth_completion_eco.toml`,
and beside each the project's own checks, which cover what the command
does not measure. Every stage is redone only when the content of its
inputs changes, and `make -n signoff` lists only the stages that are
stale. `make release` runs both sign-offs again with the release bars
(`--release`), which compare the figures with the record that the plain
runs wrote.

From an empty build the whole run is too long for one working session, so
it is run in the stages below, each restarting from the databases that the
one before saved. The times were measured on the rebuild from an empty folder that started
from commit 543912d, whose layout files this commit keeps, on this
machine (15 cores, 48 GB). Each detailed route peaks at about 31 to 36 GB,
so no sign-off or second route should run beside one.

| Stage | Command | Time | Threads |
|---|---|---|---|
| 1 | `make base-layout` (synthesis to the closure rounds' GDS, and the base's views) | 2 h 10 min, and 10 min for the views | 12 |
| 2 | `make eco-layout` | 1 h 45 min | 12 |
| 3 | `make signoff` (views of the second revision, its patched sources, both sign-offs) | 1 h 01 min | 14 |

`make signoff-base` and `make signoff-eco` sign off one revision on every
thread, and `make release-base` and `make release-eco` do the same with the
release bars.

The own checks:

| Own check | Measures | Seen to fail on |
|---|---|---|
| `scripts/scan_shift` | a pattern flushed through each of the 16 scan chains of the final netlist in Icarus, with the ECO's new flops behind the flops that it lists (`--added`) | a swapped SI pair (chain 3) |
| `scripts/reset_xsim` | no control output unknown after each reset, four-state, in Icarus (patched RTL for the second revision) | an RTL copy with one output reset removed |
| `scripts/clock_report` | insertion delay (350 ps), skew (80 ps) and clock-pin slew on every register and macro clock pin, at SS, FF and TT, in func and shift | a register detoured through buffers and an untapped macro |
| `scripts/check_floorplan.tcl` | utilization (52% on the final layout; at most 54% on a placed database, as CI runs it), SLVT share (35%), pin sides, signal layers, macro placement and scan chain structure | a macro turned to R180 or R90 |
| `scripts/recursion_reserve` | setup slack at SS on the recursion, the best stage and the line-buffer write data, at least the second revision's cost plus 5 ps (base only) | a database with the smallest cells on the worst tag path of any lane |
| `scripts/eco_compare` | the second revision against the base: at most 250 cells added, removed, moved or resized, macros, pins, special wires and clock nets kept, new flops on existing leaves and chains | a database with a moved macro and an added clock buffer |
| `scripts/abstract_compare` | the 1.0 GHz grade against the released base, read from its committed dump: die and core outline and every pin shape equal | a database with one pin moved by four tracks, and an edited or cut dump |

Each is also a `[[fault]]` entry of the sign-off configuration, which
plants the bad input in a copy of the project and expects the check to fail.

Flow stages: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make closure` (the timing closure rounds, as
flow variants beside the base), `make eco-rtl`, `make eco-tb`, `make
eco-synth`, `make eco-trial` (the second revision up to global routing),
`make eco-layout`, `make eco-compare`, `make views-base`, `make views-eco`,
with `make check-floorplan`, `make place-report`, `make picture`, `make
final-picture`, `make power-sources`, `make clock-report`, `make
recursion-reserve`, `make check-layout`, `make reset-xsim` and `make
scan-shift`. The 1.0 GHz grade has the same stages with the suffix `-1ghz`
(`make synth-1ghz` to `make closure-1ghz`, `make grt-1ghz` for its trial
global route, `make views-1ghz`, `make check-layout-1ghz`, `make
clock-report-1ghz`). `make class-slack` times a database by path class.
`make prove-mutants` runs the mutant proofs outside CI (about an hour on
three cores). `flow/hold_report.tcl` classes the hold buffers of a tree
stage's database by endpoint and corner. Outputs go to `build/flow/`
unless `WORK` is given.
