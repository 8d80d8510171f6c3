# depth_completion

The geodesic depth completion engine of a phone camera SoC. It fills sparse
dToF depth samples out to a dense 4K60 depth map, guided by the camera's
YCbCr image, in four lanes of 960-pixel strips at one pixel per cycle, with
twelve SRAM macros as line buffers. The block is implemented flat in ASAP7
at 891 MHz.

![Routed design, F14](runs/f14_final.png)

The figures below come from run F14 (record in `runs/`): `make signoff
WORK=build/flow NUM_CORES=14` on a clean clone of commit a0c2e85, from
synthesis through routing, the three rounds of the timing ECO and the
views to the sign-off run, in 3 h 05 min, on the RTL of commit 9cfa886.
Its sign-off run failed only on two stale rows of `signoff/pending`;
with the list brought up to date (commit 98736e1, no flow input changed)
the sign-off command ran again on the same layout from this checkout, with
the locked limits compared, and ended **SIGNOFF PASS** (28 groups passed,
lock included; figures in `runs/signoff.csv`). One target stays open: the
project's own clock report reads 352.2 ps of insertion delay at SS against
350 ps, listed in `signoff/pending`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 891 MHz (1.122 ns) at SS | setup +8.2 ps, met (func) | sign-off, F14 |
| Hold | SS and FF | +4.4 ps, met (func and shift) | sign-off, F14 |
| Shift mode | 100 MHz | met (setup +810 ps), hold as in func | sign-off, F14 |
| Insertion delay | at most 350 ps, every corner | **352.2 ps SS**, 272.8 ps FF, 298.8 ps TT | clock report, F14 |
| Skew | within 80 ps, every corner | 74.3 ps SS, 79.3 ps FF, 75.2 ps TT | clock report, F14 |
| Clock-pin slew | 60 ps at TT (sign-off's bar) | met (50.2 ps in the clock report) | sign-off, F14 |
| Pin slew | Liberty limits | met, worst 295.5 ps at FF against 320 ps | sign-off, F14 |
| Throughput | at least 990 pixels per lane per 1000 cycles | 1000 | sign-off bench |
| Size | about 50,000 cells, estimated | 81,483 synthesized, 100,284 placed and routed (UPPER_CANDIDATES = 3) | sign-off and layout check, F14 |
| Outline | near 1.6:1, 52% utilization | core 163.188 x 261.09 um (1.6:1), die 44,458 um2, 52.6% | layout check, F14 |
| Pins | streams in west, out east, control north | as specified | layout check, F14 |
| SLVT share | at most 35% | 2.5% (2,555 of 100,284 cells) | layout check, F14 |
| Static IR drop | 3% per rail, SRAMs at 2 mW | VDD 2.32%, VSS 2.08% | sign-off, F14 |
| Layers | M1 to M7 signal, M8 and M9 power | as specified, 0 router violations | sign-off, F14 |
| DRC, LVS | no class beyond a stock block's | 0 violations, LVS pass | sign-off, F14 |
| Scan | full scan, 16 chains, flushed | 13,164 flops, 16 of 16 chains flushed on the final netlist | scan shift, F14 |
| Reset | no control output unknown after reset | 226 of 226 checks | reset simulation, F14 |
| Coverage, mutants | 90% lines and branches | 99.6% lines, 98.8% branches, 96.7% of mutants caught | sign-off, F14 |
| Power | -- | 85.7 mW at SS on the workload, SRAMs at 2 mW (estimate: typical-only SRAM view) | sign-off, F14 |

## RTL freeze

The RTL is frozen at commit 9cfa886 (`rtl/` unchanged since), with
UPPER_CANDIDATES = 3. Line and branch coverage pass the 90% bar in CI.
The outline follows from F12's routed cell area (13,394 um2 with taps) at
52%: a core of 163.188 x 261.09 um and a die of 167.508 x 265.41 um
(44,458 um2), in place since F13. F14's final layout measures 13,540 um2
of cells and taps (52.6%), and 13,343 um2 of standard cells by the
sign-off command.

## Closed and open

Closed: specification, reference model, RTL (frozen), testbench (twelve
runs, coverage and mutants pass), constraints by mode, the flow from RTL to
GDS with the timing ECO and views, `make signoff` end to end from a clean
checkout (F14), and every group of the sign-off command on F14: lock,
bench, gate simulation, coverage, mutants, equivalence, RTL comparison,
structure, size, crossings, placement, macros, grid, parasitics, corners,
electrical (pin slew and capacitance), slack (setup and hold in both
modes), clocks, power, IR drop, routing, DRC, LVS, SDC, constraints,
exceptions and the throughput goal. Own checks on F14: scan shift (16 of
16 chains), four-state reset simulation (226 of 226), layout check
(utilization 52.6%, SLVT 2.5%, pins, layers, macros, chains), clock report
skew at every corner and insertion at FF and TT.

Open (the first in `signoff/pending`, under `own:`):

- Insertion delay at SS, 352.2 ps against 350 ps, at
  u_lane3/cost_upper[55]. The ECO's last round moves clock cells by
  threshold only and the tail's stages are SLVT already; closing it needs
  another round with size or leaf-net moves and a round after it to mend
  the hold they cost (record F14).
- The cell count is about twice the estimate with the smallest accepted
  number of upper candidates. Function was not trimmed.
- The ECO's session of three corners reads the fast corner's slew and
  clock arrivals lower than a session of that corner alone; the ECO allows
  for the slew with a 10% margin, not for the arrivals (record F14).
- The hold repair after global routing spends most of its 1,698 buffers
  past the real misses; its margin is unchanged.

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
On a clean clone of commit f2f9a2f with an empty HOME it passed 7 of 7
steps in 12 minutes on 8 threads. The commit after it changes this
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
measure. From an empty build folder it takes about 3 h 05 min on 14
threads (F14), and each detailed route peaks at about 35 GB of memory.
It ends with an error while any own check fails, as the clock report's
SS insertion does on F14. The own checks:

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
