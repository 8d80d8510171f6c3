# depth_completion

The geodesic depth completion engine of a phone camera SoC. It fills sparse
dToF depth samples out to a dense 4K60 depth map, guided by the camera's
YCbCr image, in four lanes of 960-pixel strips at one pixel per cycle, with
twelve SRAM macros as line buffers. The block is implemented flat in ASAP7
at 891 MHz.

![Routed design, F13](runs/f13_final.png)

The figures below come from run F13 (record in `runs/`), on the RTL of
commit 9cfa886: built by `make final` into an empty build folder on the
flow of commit 3b7e311 up to placement, with the tree stage of commit
17edd2f run in a trial folder and taken in, routing on the same flow, and
three rounds of the timing ECO (`make eco`; rounds 1 and 2 on the script
of commit 6855f33, round 3 on that of commit 84b9491). `make signoff` then
ran the sign-off command with `--record` (figures in `runs/signoff.csv`)
beside the project's own checks. The design is **not signed off**: the
first sign-off run on F13 ended SIGNOFF FAIL with 24 groups passed; its
misses (pin slew at FF, VSS drop) and the own clock report's FF skew were
then entered in `signoff/pending`, and a second run on the same layout
ended SIGNOFF OPEN (26 groups passed, ir and electrical open). Setup, hold
and clock-pin slew pass.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 891 MHz (1.122 ns) at SS | setup +7.9 ps, met (func) | sign-off, F13 |
| Hold | SS and FF | +6.8 ps, met (func and shift) | sign-off, F13 |
| Shift mode | 100 MHz | met, hold as in func | sign-off, F13 |
| Insertion delay | at most 350 ps, every corner | 348.8 ps SS, 272.6 ps FF, 297.1 ps TT | clock report, F13 |
| Skew | within 80 ps, every corner | 76.0 ps SS, **82.2 ps FF**, 78.1 ps TT | clock report, F13 |
| Clock-pin slew | 60 ps at TT (sign-off's bar) | met (50.8 ps in the clock report) | sign-off, F13 |
| Pin slew | Liberty limits | **19 pins over 320 ps at FF**, worst 332 ps, on the scan_en tree; SS and TT met | sign-off, F13 |
| Throughput | at least 990 pixels per lane per 1000 cycles | 1000 | sign-off bench |
| Size | about 50,000 cells, estimated | 81,483 synthesized, 100,073 placed and routed (UPPER_CANDIDATES = 3) | sign-off and layout check, F13 |
| Outline | near 1.6:1, 52% utilization | core 163.188 x 261.09 um (1.6:1), die 44,458 um2, 52.5% | layout check, F13 |
| Pins | streams in west, out east, control north | as specified | layout check, F13 |
| SLVT share | at most 35% | 3.0% (3,026 of 100,073 cells) | layout check, F13 |
| Static IR drop | 3% per rail, SRAMs at 2 mW | VDD 2.33%, **VSS 3.44%** | sign-off, F13 |
| Layers | M1 to M7 signal, M8 and M9 power | as specified, 0 router violations | sign-off, F13 |
| DRC, LVS | no class beyond a stock block's | 0 violations, LVS pass | sign-off, F13 |
| Scan | full scan, 16 chains, flushed | 13,164 flops, 16 of 16 chains flushed on the final netlist | scan shift, F13 |
| Reset | no control output unknown after reset | 226 of 226 checks | reset simulation |
| Coverage, mutants | 90% lines and branches | 99.6% lines, 98.8% branches, 96.7% of mutants caught | sign-off, F13 |
| Power | -- | 86.0 mW at SS on the workload, SRAMs at 2 mW (estimate: typical-only SRAM view) | sign-off, F13 |

## RTL freeze

The RTL is frozen at commit 9cfa886 (`rtl/` unchanged since), with
UPPER_CANDIDATES = 3. Line and branch coverage pass the 90% bar in CI.
The outline follows from F12's routed cell area (13,394 um2 with taps) at
52%: a core of 163.188 x 261.09 um and a die of 167.508 x 265.41 um
(44,458 um2), in place since F13, where the final layout measures 13,524
um2 of cells and taps (52.5%).

## Closed and open

Closed: specification, reference model, RTL (frozen), testbench (twelve
runs, coverage and mutants pass), constraints by mode, the flow from RTL to
GDS with the timing ECO and views, `make signoff`, and in the F13 sign-off
run: lock, bench, gate simulation, coverage, mutants, equivalence, RTL
comparison, structure, crossings, placement, macros, grid, parasitics,
corners, power, routing, DRC, LVS, SDC, constraints, exceptions, the
throughput goal, setup and hold in both modes, and clock-pin slew. Own
checks on F13: scan shift (16 of 16 chains), four-state reset simulation
(226 of 226), layout check (utilization 52.5%, SLVT 3.0%, pins, layers,
macros, chains), clock report insertion at every corner and skew at SS and
TT.

Open, each in `signoff/pending` with its figure (the project's own checks
under `own:`):

- Pin slew at FF on 19 pins of the scan_en tree (worst 332 ps against 320
  ps), left after three ECO rounds.
- VSS drop of 3.44% against 3%, new with the larger outline; the grid and
  the bump points were not changed.
- Skew at FF, 82.2 ps against 80 ps. The ECO's tail stages are at their
  limits (late ones SLVT, early ones RVT), and moved stages come out off
  their estimate once routed (record F13).
- The cell count is about twice the estimate with the smallest accepted
  number of upper candidates. Function was not trimmed.
- `make signoff` has not run end to end from a clean checkout: F13 took its
  tree stage from a trial folder and ran its ECO rounds on three versions
  of the script.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, interface, integration notes and design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and its self-test |
| `tests/cases/` | case files written by the model's generator |
| `tb/` | self-checking top-level testbench and SRAM model |
| `constraints/` | SDC by mode (`func`, `shift`) and by interface |
| `flow/` | flow settings and scripts on OpenROAD-flow-scripts |
| `scripts/` | own checks (layout and floorplan, clock report, four-state reset simulation, scan shift simulation) and the CI and sign-off steps |
| `signoff/` | sign-off configuration, the specification's limits, generated bump feed points, and the list of open items |
| `runs/` | table of runs, a record of each deciding run, and the sign-off figures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and Yosys, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts and
the ASAP7 platform in `$FLOW_HOME`, KLayout and Python 3.

## Use

The test command, which CI runs:

    make ci

It runs the model's self-test, regenerates the cases and compares them,
runs the four-state reset simulation, runs `signoff run
signoff/depth_completion.toml --only lock,design,bench,mutants,coverage`,
takes the flow through global placement with its constraint, macro and
supply checks, runs `signoff run --early` on the placed database, and runs
the floorplan and scan check. It ends with a line `N passed, M failed`.
On a clean clone of commit a82464a with an empty HOME it passed 7 of 7
steps in 15 minutes on 8 threads. The commit after it changes this
sentence only.

Sign-off:

    make signoff WORK=build/flow NUM_CORES=12

builds to GDS (`make final`), closes timing with the scripted ECO on the
routed database (`make eco`, section 10.6 of the specification), writes the
hand-off views (`make views`: the
Liberty model at slow, fast and typical, one session each, the abstract
LEF, and copies of the GDS, netlist, SPEF and source SDC files into
`WORK/views`), then runs `scripts/signoff.sh`: `signoff run
signoff/depth_completion.toml --record` with every check in both modes, and
beside it the project's own checks, which cover what the command does not
measure:

| Own check | Measures | Seen to fail on |
|---|---|---|
| `scripts/scan_shift` | a pattern flushed through each of the 16 scan chains of the final netlist in Icarus | a swapped SI pair (chain 3) |
| `scripts/reset_xsim` | no control output unknown after each reset, four-state, in Icarus | an RTL copy with one output reset removed |
| `scripts/clock_report` | insertion delay (350 ps), skew (80 ps) and clock-pin slew on every register and macro clock pin, at SS, FF and TT, in func and shift | a register detoured through 16 buffers and an untapped macro |
| `scripts/check_floorplan.tcl` | utilization (52% on the final layout; at most 54% on a placed database, as CI runs it), SLVT share (35%), pin sides, signal layers, macro placement and scan chain structure | a macro turned to R90, a copy of the F12 placement with every cell moved to SLVT (100.0%), and F12's routed database judged as placed (61.7%) |

Routing layers against the specification's M7 and M9 are also judged by
the sign-off command's routing check.

Flow stages: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make eco` (the ECO rounds, as flow variants
beside the base), with `make check-floorplan`, `make
place-report`, `make picture`, `make final-picture`, `make power-sources`,
`make clock-report`, `make check-layout`, `make reset-xsim` and `make
scan-shift`. Outputs go to `build/flow/` unless `WORK` is given.
