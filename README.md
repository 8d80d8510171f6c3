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

**Release 1.0 is declared at this commit: both revisions are signed off.**
The base of run F17 and the second revision of run F17-ECO4 pass the
sign-off command (SIGNOFF PASS),
with every own check passing. `make signoff` on a clean clone of commit
f61af77 found every stage of both revisions current and gave SIGNOFF PASS
for both. Both also passed with the release bars, with the lock and the
record compared: the base at commit 564ab83, and the second revision at
commit fac8247 (SIGNOFF PASS, 31 groups passed). The base
is frozen at its layout (macros, pins, power grid and clock tree), and the
second revision is built on it by a scripted ECO with 220 changes of the
250 allowed.

The targets and the measured figures of both revisions are listed below.

- Base figures: run F17. The layout comes from commit 9dd58b3's flow. Its
  sign-off ran from a clean checkout of commit 19c66ca, and its release run
  (same figures) at commit 564ab83.
- Eco revision figures: run F17-ECO4. The layout comes from commit
  6af24cf's flow, with the last stage of commit f61af77. Its sign-off ran
  from a clean clone of commit f61af77, and the record is commit fac8247.

Records are in `runs/`, with the layout picture of each revision.

| Target | Specification | Base (F17) | Eco revision (F17-ECO4) | Source |
|---|---|---|---|---|
| Core clock | 891 MHz (1.122 ns) at SS | setup +11.1 ps (func) | +10.8 ps (func) | sign-off slack |
| Hold | SS and FF, both modes | +5.8 ps (FF) | +6.5 ps (FF) | sign-off slack |
| Shift mode | 100 MHz | +745.9 ps setup | +746.7 ps setup | sign-off slack |
| Insertion delay | at most 350 ps, every corner (340 ps on the base, kept for the ECO) | 334.0 SS, 248.5 FF, 276.7 TT | 338.7 SS, 252.3 FF, 280.9 TT | clock report |
| Skew | within 80 ps, every corner (75 ps on the base) | 74.5 SS, 69.4 FF, 69.8 TT | 79.0 SS, 73.3 FF, 73.8 TT | clock report |
| Pin slew | 320 ps | worst 313.5 ps | worst 302.9 ps at SS, 306.5 ps at FF | sign-off electrical |
| Function | final netlist equals its RTL | 13,186 of 13,186 registers | 13,221 of 13,221 registers against the patched synthesis; the patched RTL proved except 2 holding-register points, which rest on 64 random runs; 24 of 24 gate-level runs | sign-off equivalence |
| Static IR drop | 3% per rail | VDD 2.17%, VSS 1.92% | VDD 2.20%, VSS 1.93% | sign-off ir |
| DRC, LVS | no class beyond a stock block's | 0, 0 shorts | 0, 0 shorts, 0 routing markers | sign-off |
| Power | -- | 85.26 mW at SS on the workload | 85.98 mW at SS on the workload | sign-off power |
| Size | about 50,000 cells, estimated | 91,348 placed | 91,547 placed | sign-off size |
| Die area | at most 44,460 um2 | 43,290 um2 | 43,290 um2 | sign-off goals |
| Utilization | 52% of the free core | 52.4% | 52.5% | layout check |
| Scan | 16 chains, flushed | 16 of 16 | 16 of 16 (851 to 856 flops, 35 new flops behind their listed flops) | scan shift |
| Reset | no control output unknown after reset | 226 of 226 | 226 of 226 (patched RTL) | reset simulation |
| Recursion reserve | the clip change's cost plus 5 ps at SS | 143.0 ps at least | -- | recursion reserve |
| Second revision | at most 250 cells added, removed, moved or resized; macros, pins, grid and clock tree kept | -- | 220 (209 added, 10 removed, 1 resized); macros, pins, special nets and 4,533 clock nets unchanged, 35 leaf nets routed again for new flops | ECO comparison, sign-off frozen |

## RTL freeze

The RTL is frozen at commit 9cfa886 (`rtl/` unchanged since), with
UPPER_CANDIDATES = 3. The second revision's RTL and testbench changes are
patches in `eco/`, applied by make to copies under `build/eco`, so `make`
still rebuilds the base. The outline was derived again at 52% from F15's
routed cell area once the hold buffers fell (specification, section 10.1):
a core of 160.974 x 257.58 um and a die of 165.294 x 261.9 um.

## Closed and open

Closed at this commit:

- The base (run F17): SIGNOFF PASS with the release bars (commit 564ab83)
  and, with the lock compared, from a clean checkout (commit 19c66ca, where
  `make signoff` found every stage current), every own check passing (scan
  shift 16 of 16 chains, clock report, layout check, reset simulation 226
  of 226, recursion reserve at least 143.0 ps), `runs/signoff.csv`
  recorded, and the base declared frozen. Its clock meets the base's own
  targets (334.0 ps at SS, skew at most 74.5 ps), and hold buffers are
  5,576 after the tree and 23 after global routing (12,399 and 1,698 on
  F14).
- The base's one-page summary (`doc/summary_base.rst`) and hand-off views
  of both revisions (`make views-base`, `make views-eco`, read back; the
  second revision's views were written again for F17-ECO4 by that run's
  `make signoff`).
- The second revision (run F17-ECO4): SIGNOFF PASS from a clean clone of
  commit f61af77 by `make signoff`, with no row in `signoff/pending`, and
  every own check passing. Those checks are the ECO comparison (220 of 250
  changes, every clock net's wire unchanged), the clock report, the scan
  shift check through every chain with the new flops, the layout check
  and the reset simulation. The layout has 0 routing markers, 0 DRC
  markers and 0 shorts (F17-ECO3: 6, 0 and 2). Slew is at most 306.5 ps
  (F17-ECO3: 325.3 ps). `runs/signoff.csv` is recorded. Its one-page
  summary is `doc/summary_eco.rst`. Every own check has a planted fault.
- The causes of F17-ECO3's open items (record *F17-ECO4: clip revision
  with its new cells clear of the clock wires*):
  - Its two shorts and one cluster of four markers were M2 scan-enable
    rails of new flops on the tracks of held leaf clock wires. The ECO now
    keeps its new cells clear of the clock wires (`flow/pin_clearance.tcl`).
  - Its slew misses were on one scan-enable net that the round had added.
    The last stage now splits nets over 95% of the limit on the round's
    extraction (`flow/slew_split.tcl`).

Open:

- The trial stages `make eco-held` and `make eco-changed` stopped with
  DRT-1231 and are not part of the flow (records *F17-ECO2: clip revision
  rebuilt with the function fixed* and *F17-ECO-ROUTE: routing trials of
  the clip revision on F17's base*).
- The last stage's router ended with 1 end-of-line keep-out marker on M3
  against a held clock wire. The sign-off command's routing check found
  none there. Those checks are the command's own, and the project runs no
  second one.
- The cell count is about twice the 50,000 estimate with the smallest
  accepted number of upper candidates. Function was not trimmed.
- The base sign-off run's mutant draw leaves four survivors (28, 97, 99,
  104). Each was traced to a change that no port shows in functional use,
  and each, applied by hand to a copy of the RTL, gave the same outputs in
  every cycle of the twelve runs and 60 more seeds, so no check was added
  for them (testbench README, section 5). No proof was run, and scan mode
  was not judged. The sign-off bars allow them (29 of 30 and 17 of 20
  caught).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, interface (both revisions), integration notes and design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and its self-test |
| `tests/cases/` | case files written by the model's generator |
| `tests/faults/` | bad inputs that the sign-off configuration plants for each own check |
| `eco/` | the second revision: RTL and testbench patches, the ECO script on the routed base, and its make rules |
| `tb/` | self-checking top-level testbench and SRAM model |
| `constraints/` | SDC by mode (`func`, `shift`) and by interface |
| `flow/` | flow settings and scripts on OpenROAD-flow-scripts |
| `scripts/` | own checks (layout and floorplan, clock report, four-state reset simulation, scan shift simulation, recursion reserve, the ECO's change count), the summary generator, and the CI and sign-off steps |
| `signoff/` | sign-off configuration of each revision, the specification's limits, generated bump feed points, and the list of open items |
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
On a clean clone of commit f61af77 with an empty HOME it passed 7 of 7
steps on 8 threads in 14 minutes, beside a sign-off run. Later commits
change documents, run records and `runs/signoff.csv` only.

Sign-off:

    make signoff WORK=build/flow NUM_CORES=12

builds the base to GDS (`make final`), closes its timing with the scripted
ECO rounds on the routed database (`make closure`, section 10.6 of the
specification), builds the second revision on that layout (`make
eco-layout`: the patched RTL is synthesized with the base's settings,
`eco/clip_eco.tcl` copies the change into the routed database and keeps
its new cells clear of the clock wires, one closure round with the tree
frozen and held repairs it on its extraction, and a last stage splits
slow nets and routes every signal net again around the clock nets held
as routing obstructions),
writes the hand-off views of both (`make views`), then runs
`scripts/signoff.sh base` and `scripts/signoff.sh eco` side by side on half
the threads each: the sign-off command with `--record` on
`signoff/depth_completion.toml` and `signoff/depth_completion_eco.toml`,
and beside each the project's own checks, which cover what the command
does not measure. Every stage is redone only when the content of its
inputs changes. From F14's placement the base takes about 2 h 10 min on 12
threads (F16), the second revision about 2 h 10 min on 8 threads
(F17-ECO4, from its eco_route stage), and each
detailed route peaks at about 31 to 36 GB of memory, so no sign-off run
should run beside one. `make release` runs both sign-offs again with the
release bars (`--release`), which compare the figures with the record that
the plain runs wrote. The own checks:

| Own check | Measures | Seen to fail on |
|---|---|---|
| `scripts/scan_shift` | a pattern flushed through each of the 16 scan chains of the final netlist in Icarus, with the ECO's new flops behind the flops that it lists (`--added`) | a swapped SI pair (chain 3) |
| `scripts/reset_xsim` | no control output unknown after each reset, four-state, in Icarus (patched RTL for the second revision) | an RTL copy with one output reset removed |
| `scripts/clock_report` | insertion delay (350 ps), skew (80 ps) and clock-pin slew on every register and macro clock pin, at SS, FF and TT, in func and shift | a register detoured through buffers and an untapped macro |
| `scripts/check_floorplan.tcl` | utilization (52% on the final layout; at most 54% on a placed database, as CI runs it), SLVT share (35%), pin sides, signal layers, macro placement and scan chain structure | a macro turned to R180 or R90 |
| `scripts/recursion_reserve` | setup slack at SS on the recursion, the best stage and the line-buffer write data, at least the second revision's cost plus 5 ps (base only) | a database with the smallest cells on the worst tag path of any lane |
| `scripts/eco_compare` | the second revision against the base: at most 250 cells added, removed, moved or resized, macros, pins, special wires and clock nets kept, new flops on existing leaves and chains | a database with a moved macro and an added clock buffer |

Each is also a `[[fault]]` entry of the sign-off configuration, which
plants the bad input in a copy of the project and expects the check to fail.

Flow stages: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make closure` (the timing closure rounds, as
flow variants beside the base), `make eco-rtl`, `make eco-tb`, `make
eco-synth`, `make eco-trial` (the second revision up to global routing),
`make eco-layout`, `make eco-held` (a trial of mending routing markers
at the held clock tree), `make eco-changed` (a trial of routing only the
nets that the change reaches), `make eco-compare`, `make views-base`, `make
views-eco`,
with `make check-floorplan`, `make place-report`, `make picture`, `make
final-picture`, `make power-sources`, `make clock-report`, `make
recursion-reserve`, `make check-layout`, `make reset-xsim` and `make
scan-shift`. `flow/hold_report.tcl` classes the hold buffers of a tree
stage's database by endpoint and corner. Outputs go to `build/flow/` unless
`WORK` is given.
