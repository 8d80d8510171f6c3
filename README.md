# depth_completion

The geodesic depth completion engine of a phone camera SoC. It fills sparse
dToF depth samples out to a dense 4K60 depth map, guided by the camera's
YCbCr image, in four lanes of 960-pixel strips at one pixel per cycle, with
twelve SRAM macros as line buffers. The block is implemented flat in ASAP7
at 891 MHz.

![Routed design, F12](runs/f12_final.png)

The figures below come from run F12, built by `make final` into an empty
build folder with the flow of commit 6be2ea3 up to the clock tree and of
commit 879ffb2 for routing, on the RTL of commit 9cfa886, and from `make
signoff` on it with the sign-off configuration of commit 17c9da9 (figures
in `runs/signoff.csv`, record in `runs/`). The design is **not signed
off**: the sign-off run ends SIGNOFF FAIL, with 25 groups passed and slack,
clocks and electrical failed by small margins. The failed items were
entered in `signoff/pending` after the run, with their figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 891 MHz (1.122 ns) at SS | setup -0.7 ps at 2 of 30,466 endpoints (func, SS) | sign-off, F12 |
| Hold | SS and FF | -9.0 ps at 21 endpoints at FF (func and shift), met at SS and TT | sign-off, F12 |
| Shift mode | 100 MHz | setup +784 ps, hold as in func | sign-off, F12 |
| Insertion delay | at most 350 ps, every corner | 361.3 ps SS, 279.6 ps FF, 305.9 ps TT | clock report, F12 |
| Skew | within 80 ps, every corner | 84.9 ps SS, 88.5 ps FF, 85.6 ps TT | clock report, F12 |
| Clock-pin slew | 60 ps at TT (sign-off's bar) | 69.4 ps at 2 of 13,186 pins | sign-off, F12 |
| Pin slew | Liberty limits | 169 clock gate SE pins over 320 ps, worst 396 ps | sign-off, F12 |
| Throughput | at least 990 pixels per lane per 1000 cycles | 1000 | sign-off bench |
| Size | about 50,000 cells, estimated | 81,483 synthesized, 98,455 placed and routed (UPPER_CANDIDATES = 3) | sign-off, F12 |
| Outline | near 1.6:1, 52% utilization | core 155.25 x 248.4 um (1.6:1), 61.7% | layout check, F12 |
| Pins | streams in west, out east, control north | as specified | layout check, F12 |
| SLVT share | at most 35% | 2.7% (2,664 of 98,455 cells) | layout check, F12 |
| Static IR drop | 3% per rail, SRAMs at 2 mW | 2.73% (17.2 mV) | sign-off, F12 |
| Layers | M1 to M7 signal, M8 and M9 power | as specified, 0 router violations | sign-off, F12 |
| DRC, LVS | no class beyond a stock block's | 0 violations, LVS pass | sign-off, F12 |
| Scan | full scan, 16 chains, flushed | 13,164 flops, 16 of 16 chains flushed on the final netlist | scan shift, F12 |
| Reset | no control output unknown after reset | 226 of 226 checks | reset simulation |
| Coverage, mutants | 90% lines and branches | 99.6% lines, 98.8% branches, 96.7% of mutants caught | sign-off |

## RTL freeze

The RTL is frozen at commit 9cfa886 (`rtl/` unchanged since), with
UPPER_CANDIDATES = 3. Line and branch coverage pass the 90% bar in CI.
The final cell area is 13,203 um2 (sign-off) or 13,394 um2 with taps. At
52% that area needs a core of 163.2 x 261.1 um (42,612 um2) and a die of
167.5 x 265.4 um (44,463 um2), against the present core of 155.25 x 248.4
um and die of 159.57 x 252.72 um (40,326 um2). The outline was sized from
the placed area before the clock tree and hold buffers, and is not yet
changed.

## Closed and open

Closed: specification, reference model, RTL (frozen), testbench (twelve
runs, coverage and mutants pass), constraints by mode, the flow from RTL to
GDS with views, `make signoff`, and in the F12 sign-off run: lock, bench,
gate simulation, coverage, mutants, equivalence, RTL comparison, structure,
crossings, placement, macros, grid, parasitics, corners, power, IR drop,
routing, DRC, LVS, SDC, constraints, exceptions and the throughput goal.
The scan shift simulation (16 of 16 chains) and the four-state reset
simulation pass on the final design.

Open, each in `signoff/pending` with its figure (the project's own checks
under `own:`):

- Setup by 0.7 ps and hold by 9.0 ps at FF, for a scripted ECO on the
  routed database, which is not written yet.
- Pin slew on the SE pins of the clock gate clones (396 ps against 320 ps)
  and clock-pin slew at TT (69.4 ps against 60 ps at 2 pins).
- Insertion delay at SS (361.3 ps against 350 ps) and skew at every corner
  (85 to 89 ps against 80 ps). The tree is the builder's over every
  register, with the clock gates cloned at its leaves and balanced there
  (records F8, F9 and F12).
- Utilization of 61.7% against 52%, and the outline that follows from it.
- The cell count is about twice the estimate with the smallest accepted
  number of upper candidates. Function was not trimmed.
- `make signoff` ran end to end into an empty build folder on the working
  tree, not yet on a fresh clone.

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
On a clean clone of commit 2cc47f7 with an empty HOME it passed 7 of 7
steps in 16 minutes on 8 threads. The commits after it change a comment and
a helper in `flow/cts_post.tcl`, which CI does not reach, and run records.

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
