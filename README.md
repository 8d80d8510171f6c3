# depth_completion

The geodesic depth completion engine of a phone camera SoC. It fills sparse
dToF depth samples out to a dense 4K60 depth map, guided by the camera's
YCbCr image, in four lanes of 960-pixel strips at one pixel per cycle, with
twelve SRAM macros as line buffers. The block is implemented flat in ASAP7
at 891 MHz.

![Placed design, F4](runs/f4_place.png)

The figures below come from the RTL of commit 55abb4e and the flow of
commit f62a623, in the runs named beside them (records in `runs/`). The
design is **not signed off**: it has been placed, a first clock tree was
tried and missed its targets, and no routing or full sign-off run has been
made yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 891 MHz (1.122 ns) at SS | WNS -46.8 ps, TNS -141.3 ps after placement, ideal clocks | F4 |
| Hold | SS and FF | -9.7 ps at FF after placement, before repair | F4 |
| Throughput | at least 990 pixels per lane per 1000 cycles | 1000 | bench workload |
| Size | about 50,000 cells, estimated | 81,182 placed cells before the tree (UPPER_CANDIDATES = 3) | F4 |
| Outline | near 1.6:1, 52% utilization | 155.25 x 248.4 um core (1.6:1), 52.4% | F4 |
| Pins | streams in west, out east, control north | as specified | F4, floorplan check |
| Scan | full scan, 16 chains | 13,164 flops in 16 chains | F4 |
| SLVT share | at most 35% | 0% before the tree | F4 |
| Insertion delay, skew | 350 ps, 80 ps | 220 to 640 ps, skew 420 ps on a first trial tree (missed, not routed) | F5 |
| Routing congestion | no overflow, M1 to M7 | 0 overflow at global route, M3 at 51% | F7 |
| Static IR drop | 3% per rail | not run | |
| Layers | M1 to M7 signal, M8 and M9 power | set in the flow | F4 |

Closed: specification, reference model, RTL, testbench (twelve runs, coverage
and mutants pass), constraints by mode, the flow through placement,
`signoff --early` on the placed database, the four-state reset simulation
(226 of 226 checks on the RTL of commit 9cfa886) and the scan shift
simulation (16 of 16 chains flushed on the F4 and F5 databases). Open: the
clock tree (F5 and F6 miss the 350 ps insertion cap by about 100 ps at the
median, with up to 420 ps of skew), detailed routing, GDS, hand-off views,
the full sign-off run, and RTL freeze. The cell count is 60% above the
estimate with the smallest accepted number of upper candidates, and the
outline follows the measured area.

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
| `scripts/` | floorplan and scan target check, four-state reset simulation, scan shift simulation, CI steps |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table of runs and a record of each deciding run |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and Yosys, Verilator, OpenROAD with OpenROAD-flow-scripts and the ASAP7
platform in `$FLOW_HOME`, and Python 3.

## Use

The test command, which CI runs:

    make ci

It runs the model's self-test, regenerates the cases and compares them,
runs the four-state reset simulation, runs `signoff run
signoff/depth_completion.toml --only lock,design,bench,mutants,coverage`,
takes the flow through global placement with its constraint, macro and
supply checks, runs `signoff run --early` on the placed database, and runs
the floorplan and scan check. It ends with a
line `N passed, M failed`. On a clean clone of commit c3493ac it passed
7 of 7 steps in 18 minutes on 8 threads.

Flow stages: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, with `make check-floorplan`,
`make place-report`, `make picture`, `make reset-xsim` and
`make scan-shift`. Outputs go to `build/flow/`.
