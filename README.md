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

**The base is signed off; the second revision is not, and release 1.0 is
not declared.** The base of run F17 passed the sign-off command with the
release bars (SIGNOFF PASS, 30 groups, figures compared with
`runs/signoff.csv`) and every own check, and it is frozen at that layout
(macros, pins, power grid and clock tree). The second revision (run
F17-ECO), built on it by the clip ECO and one closure round on the ECO's
extraction, keeps the frozen items with 182 changes of the 250 allowed and
passes timing at every corner and mode, but it fails sign-off: its final
netlist differs from the patched RTL at the clip enable's holding register,
so clipped pixels leave with data in gate-level simulation, and the reroute
around the held clock tree left 433 corner-spacing markers, two shorts and
10 scan-enable pins over the slew limit. These are rows of
`signoff/pending`.

The targets and the measured figures of both revisions are listed below.
The base's figures come from run F17 (layout of commit 9dd58b3's flow;
plain sign-off run and own checks at commit efbe8eb, release run with the
same figures at commit 564ab83), the eco revision's from run F17-ECO
(layout of commit b4dd18d's flow, sign-off run at that commit). Records
are in `runs/`, with the layout picture of each revision.

| Target | Specification | Base (F17) | Eco revision (F17-ECO) | Source |
|---|---|---|---|---|
| Core clock | 891 MHz (1.122 ns) at SS | setup +11.1 ps (func) | +17.0 ps (func) | sign-off slack |
| Hold | SS and FF, both modes | +5.8 ps (FF) | +6.3 ps (FF) | sign-off slack |
| Shift mode | 100 MHz | +745.9 ps setup | +742.0 ps setup | sign-off slack |
| Insertion delay | at most 350 ps, every corner (340 ps on the base, kept for the ECO) | 334.0 SS, 248.5 FF, 276.7 TT | 338.2 SS, 251.9 FF, 280.4 TT | clock report |
| Skew | within 80 ps, every corner (75 ps on the base) | 74.5 SS, 69.4 FF, 69.8 TT | 78.6 SS, 73.2 FF, 73.5 TT | clock report |
| Pin slew | 320 ps | worst 313.5 ps | **10 pins over, worst 331.6 ps** | sign-off electrical |
| Function | final netlist equals its RTL | 13,186 of 13,186 registers | **fails**: holding[182] differs from the patched RTL; 225 registers differ from the patched synthesis; final-netlist simulation fails 12 runs | sign-off equivalence |
| Static IR drop | 3% per rail | VDD 2.17%, VSS 1.92% | not measured: the workload fails on the final netlist | sign-off ir |
| DRC, LVS | no class beyond a stock block's | 0, 0 shorts | **178 DRC markers** (corner and line spacing), **2 shorts** | sign-off |
| Power | -- | 85.26 mW at SS on the workload | not measured: the workload fails on the final netlist | sign-off power |
| Size | about 50,000 cells, estimated | 91,348 placed | 91,509 placed | sign-off size |
| Die area | at most 44,460 um2 | 43,290 um2 | 43,290 um2 | sign-off goals |
| Utilization | 52% of the free core | 52.4% | 52.5% | layout check |
| Scan | 16 chains, flushed | 16 of 16 | **13 of 16 chains fail the check's equal-split lengths**; all 35 new flops on chains | scan shift |
| Reset | no control output unknown after reset | 226 of 226 | 226 of 226 (patched RTL) | reset simulation |
| Recursion reserve | the clip change's cost plus 5 ps at SS | 143.0 ps at least | -- | recursion reserve |
| Second revision | at most 250 cells added, removed, moved or resized; macros, pins, grid and clock tree kept | -- | 182 (171 added, 10 removed, 1 resized); macros, pins, special nets and 4,533 clock nets unchanged, 35 leaf nets routed again for new flops | ECO comparison, sign-off frozen |

## RTL freeze

The RTL is frozen at commit 9cfa886 (`rtl/` unchanged since), with
UPPER_CANDIDATES = 3. The second revision's RTL and testbench changes are
patches in `eco/`, applied by make to copies under `build/eco`, so `make`
still rebuilds the base. The outline was derived again at 52% from F15's
routed cell area once the hold buffers fell (specification, section 10.1):
a core of 160.974 x 257.58 um and a die of 165.294 x 261.9 um.

## Closed and open

Closed at this commit:

- The base (run F17): SIGNOFF PASS with the release bars and the lock
  compared, every own check passing (scan shift 16 of 16 chains, clock
  report, layout check, reset simulation 226 of 226, recursion reserve at
  least 143.0 ps), `runs/signoff.csv` recorded, and the base declared frozen.
  Its clock meets the base's own targets (334.0 ps at SS, skew at most
  74.5 ps), hold buffers are 5,576 after the tree and 23 after global
  routing (12,399 and 1,698 on F14), and the closure rounds read the
  extraction per corner.
- The base's one-page summary (`doc/summary_base.rst`) and hand-off views
  of both revisions (`make views-base`, `make views-eco`, read back).
- The second revision's specification, model, cases and RTL and testbench
  patches (the synthesized patched netlist passes its 12 gate-level runs),
  and, on its layout, the change count (182 of 250), the frozen items, the
  clock report, the layout check, the reset simulation and timing at every
  corner and mode. Every own check has a planted fault.

Open (rows of `signoff/pending`):

- The second revision is not signed off (run F17-ECO). Its final netlist
  differs from the patched RTL at `u_config_crossing/holding[182]`, the
  clip enable's holding register, and differs from the patched synthesis
  at 225 registers; gate-level simulation of the final netlist fails every
  run, with clipped pixels leaving with data. The ECO's own netlist
  comparison, which uses random simulation, did not catch it, and the
  cause is not traced yet.
- The ECO routes every signal net again around the clock nets, which it
  holds as special wires. The router does not keep signal wires at corner
  spacing from those (433 routing markers, 178 DRC markers of M2.S.6,
  M3.S.6, M4.S.2 and M5.S.2), two shorts remain at held wires, and the new
  routing took 10 scan-enable pins of lane 1 over the slew limit (331.6 ps
  against 320 ps). A last routing pass with every net in place stopped
  (DRT-0218) or crashed in three attempts. Routing only the changed nets,
  as the first attempt did, stopped with DRT-1231 (record F17-ECO).
- The own scan shift check fails on the second revision: its expected
  chain lengths follow the base stitcher's equal split (854 flops a chain),
  while the ECO puts its 35 flops on the chains of their stages (851 to
  856 flops). The ECO comparison finds every new flop on a chain and no
  base flop off its chain. The check's model is to be changed.
- `signoff run --release` has not run on the second revision, and its
  one-page summary (`doc/summary_eco.rst`) is not generated: the generator
  stops on the run's missing IR figures. Release 1.0 is not declared.
- `make signoff` was not run from a clean checkout: F17 took F16's
  synthesis to placement by content stamp and resumed its closure rounds
  from saved databases, and some stamps were renewed by hand after changes
  that leave the databases as they were (records F17 and F17-ECO).
- The cell count is about twice the 50,000 estimate with the smallest
  accepted number of upper candidates. Function was not trimmed.
- The base sign-off run's mutant draw leaves four survivors (28, 97, 99,
  104). Each was traced to a change that no port shows in functional use,
  and each, applied by hand to a copy of the RTL, gives the same outputs
  in every cycle of every run, so no bench check can catch them
  (testbench README, section 5). The sign-off bars allow them (29 of 30
  and 17 of 20 caught).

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
On a clean clone of commit b4dd18d with an empty HOME it passed 7 of 7
steps on 8 threads, beside a sign-off run. Later commits change documents
and run records only.

Sign-off:

    make signoff WORK=build/flow NUM_CORES=12

builds the base to GDS (`make final`), closes its timing with the scripted
ECO rounds on the routed database (`make closure`, section 10.6 of the
specification), builds the second revision on that layout (`make
eco-layout`: the patched RTL is synthesized with the base's settings and
`eco/clip_eco.tcl` copies the change into the routed database, and one
closure round with the tree frozen repairs it on its extraction), writes the
hand-off views of both (`make views`), then runs `scripts/signoff.sh base`
and `scripts/signoff.sh eco`: the sign-off command with `--record` on
`signoff/depth_completion.toml` and `signoff/depth_completion_eco.toml`,
and beside each the project's own checks, which cover what the command
does not measure. From F14's placement the base takes about 2 h 10 min on
12 threads (F16), and each detailed route peaks at about 31 to 36 GB of
memory, so no sign-off run should run beside one. `make release` runs both
sign-offs again with the release bars (`--release`), which compare the
figures with the record that the plain runs wrote. The own checks:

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
