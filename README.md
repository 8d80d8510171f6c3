# depth_completion

The geodesic depth completion engine of a phone camera SoC. It fills sparse
dToF depth samples out to a dense 4K60 depth map, guided by the camera's
YCbCr image, in four lanes of 960-pixel strips at one pixel per cycle, with
twelve SRAM macros as line buffers. The block is implemented flat in ASAP7
at 891 MHz. It ships in two revisions: the base, and a second one, built
by a functional ECO on the base's routed database, in which a pixel that
carries the ISP's clip flag gives saturated distance and no depth
(CONTROL bit 3, interface specification section 9).

![Routed base, run F16: lanes in colour, macros labelled, clock trunk in white](runs/f16_final.png)

**Neither revision is signed off at this commit, and release 1.0 is not
declared.** The last layout that the sign-off command passed is F14's
(SIGNOFF PASS, commit a0c2e85, on the earlier outline). The flow of this
commit routes the clock trunk on M6 and M7, orders the scan chains by leaf
stage after the tree, reads the extraction per corner in the timing
closure and uses the outline derived again at 52%. Its full run F16 met
every clock and timing target that it was measured against, but its final
netlist differs from synthesis at 24 registers: the new chain reorder had
moved functional loads at the end of two chains. The fault is fixed in
commit 9dd58b3 and proved on F16's placement; run F17 rebuilds the base
from the tree stage with the fix, and its routed base passed the
equivalence check (6 of 6), but its timing closure rounds had not finished
at this commit. The
second revision's patches, ECO script, change-count check and sign-off
configuration are in place, and its ECO ran on F16 up to detailed routing
only. Records are in `runs/`.

The targets below are given for F14 (signed off) and F16 (this flow, not
signed off).

| Target | Specification | F14, signed off | F16, this flow | Source |
|---|---|---|---|---|
| Core clock | 891 MHz (1.122 ns) at SS | setup +8.2 ps (func) | slack group passed (flow: +18.9 ps) | sign-off |
| Hold | SS and FF | +4.4 ps (func and shift) | slack group passed | sign-off |
| Shift mode | 100 MHz | met | met | sign-off |
| Insertion delay | at most 350 ps, every corner (340 ps kept for the ECO) | **352.2 ps SS**, 272.8 FF, 298.8 TT | 337.2 ps SS, 250.9 FF, 279.5 TT | clock report |
| Skew | within 80 ps, every corner (75 ps kept) | 74.3 SS, 79.3 FF, 75.2 TT | 74.1 SS, 69.4 FF, 69.3 TT | clock report |
| Pin slew | Liberty limits | met, worst 295.5 ps at FF | met (electrical group passed) | sign-off |
| Function | final netlist equals RTL | pass | **fail**, 24 registers (fixed in the flow, F17) | sign-off equivalence |
| Size | about 50,000 cells, estimated | 100,284 | 91,315 | layout |
| Hold buffers | -- | 12,399 after the tree, 1,698 after global routing | 5,578 and 26 | flow logs |
| Outline | near 1.6:1, 52% utilization | 44,458 um2 die, 52.6% | 43,290 um2 die, 52.4% | layout check, flow |
| Die area | at most 44,460 um2 | 44,458 um2 | 43,290 um2 | floorplan |
| Scan | full scan, 16 chains, flushed | 16 of 16 chains | 16 of 16 chains | scan shift |
| Reset | no control output unknown after reset | 226 of 226 | 226 of 226 | reset simulation |
| SLVT share | at most 35% | 2.5% | 2.3% | layout check |
| Recursion reserve | the clip change's cost plus 5 ps at SS | -- | passed (at least 126 ps) | recursion reserve |
| Static IR drop | 3% per rail | VDD 2.32%, VSS 2.08% | not reported (run stopped) | sign-off |
| DRC, LVS | no class beyond a stock block's | 0, pass | LVS pass, DRC not reported | sign-off |
| Power | -- | 85.7 mW at SS on the workload | not reported | sign-off |
| Second revision | at most 250 cells added or moved, frozen items kept | -- | not built (trials: 177 on F14, 178 on F17's base) | ECO log |

## RTL freeze

The RTL is frozen at commit 9cfa886 (`rtl/` unchanged since), with
UPPER_CANDIDATES = 3. The second revision's RTL and testbench changes are
patches in `eco/`, applied by make to copies under `build/eco`, so `make`
still rebuilds the base. The outline was derived again at 52% from F15's
routed cell area once the hold buffers fell (specification, section 10.1):
a core of 160.974 x 257.58 um and a die of 165.294 x 261.9 um.

## Closed and open

Closed at this commit: the clock insertion and skew targets on a routed
layout (F16: 337.2 ps at SS, skew at most 74.1 ps), the timing closure's
reading of the extraction per corner (its figures agree with the clock
report within 0.8 ps), the hold buffer count (5,578 after the tree and 26
after global routing, against 12,399 and 1,698), the outline at 52%, the
second revision's specification, model, cases, RTL patch and testbench
patch (12 of 12 runs, 29 of 30 mutants), its ECO script, change-count check
and sign-off configuration, the recursion reserve check, the hand-off view
targets per revision (built for F16's base), and a planted fault for every
own check.

Open (F16's misses are rows of `signoff/pending`):

- The base is not signed off at this commit: F17 must finish and pass the
  sign-off command with the lock compared; the base is frozen only then.
- The second revision is not built on a valid base and not signed off.
  On F16 its patch took 393 changes against 250, because it also restored
  the loads that the base's fault had moved; its trial up to global
  routing took 177 on F14 and 178 on F17's routed base.
- `signoff run --release` has not run on either revision.
- The one-page summaries (`doc/summary_base.rst`, `doc/summary_eco.rst`)
  are not generated, since no revision is signed off.
- The cell count is about twice the 50,000 estimate with the smallest
  accepted number of upper candidates. Function was not trimmed.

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
On a clean clone of commit 47bd369 with an empty HOME it passed 7 of 7
steps in 14 minutes on 8 threads, beside a flow run. Later commits change
documents only.

Sign-off:

    make signoff WORK=build/flow NUM_CORES=12

builds the base to GDS (`make final`), closes its timing with the scripted
ECO rounds on the routed database (`make closure`, section 10.6 of the
specification), builds the second revision on that layout (`make
eco-layout`: the patched RTL is synthesized with the base's settings and
`eco/clip_eco.tcl` copies the change into the routed database), writes the
hand-off views of both (`make views`), then runs `scripts/signoff.sh base`
and `scripts/signoff.sh eco`: the sign-off command with `--record` on
`signoff/depth_completion.toml` and `signoff/depth_completion_eco.toml`,
and beside each the project's own checks, which cover what the command
does not measure. From F14's placement the base takes about 2 h 10 min on
12 threads (F16), and each detailed route peaks at about 31 GB of memory,
so no sign-off run should run beside one. The own checks:

| Own check | Measures | Seen to fail on |
|---|---|---|
| `scripts/scan_shift` | a pattern flushed through each of the 16 scan chains of the final netlist in Icarus | a swapped SI pair (chain 3) |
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
`make eco-layout`, `make eco-compare`, `make views-base`, `make views-eco`,
with `make check-floorplan`, `make place-report`, `make picture`, `make
final-picture`, `make power-sources`, `make clock-report`, `make
recursion-reserve`, `make check-layout`, `make reset-xsim` and `make
scan-shift`. `flow/hold_report.tcl` classes the hold buffers of a tree
stage's database by endpoint and corner. Outputs go to `build/flow/` unless
`WORK` is given.
