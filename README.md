# depth_completion

The geodesic depth completion engine of a phone camera SoC fills sparse
dToF depth samples out to a dense 4K60 depth map, guided by the camera's
YCbCr image, in four lanes at one pixel per cycle. It is implemented flat in
ASAP7 at 891 MHz as a base and as a clip revision, a functional ECO on the
base's routed database that gives pixels with the ISP's clip flag saturated
distance and no depth (CONTROL bit 3, interface specification section 9).
A 1.0 GHz grade runs the base's function on the same outline.

<img src="runs/f17_final.png" width="320" alt="Routed base, run F17: lanes in colour, macros labelled, clock trunk in white">

## Targets

The targets and the measured figures are listed below, with their sources
in the *Release record*, section 9. "Grade" marks the grade's own limits.
The first four columns are those of the released layouts and of the
deferred derivative, built from the RTL before the core reset repair. The
last two columns are the base laid out again with the core reset repair
and full scan (run F19, RTL of commit 9f130a2) and the clip revision's ECO
on it (run F19-ECO), both signed off and not yet released.

| Target | Specification | Base (F17) | Clip revision (F17-ECO4) | 1.0 GHz grade (S2) | Low-power (L1, not signed off) | Base (F19, not released) | Clip revision (F19-ECO, not released) |
|---|---|---|---|---|---|---|---|
| Core clock, setup at SS | 891 MHz, 1.122 ns (grade 1.000 ns) | +11.1 ps | +10.8 ps | +18.2 ps | +34.0 ps (b) | +9.2 ps | +13.5 ps |
| Hold | SS and FF, both modes | +5.8 ps (FF) | +6.5 ps (FF) | +8.1 ps (FF) | +10.5 ps (FF) (b) | +6.2 ps (FF) | +4.7 ps (FF) |
| Shift mode setup | 100 MHz | +745.9 ps | +746.7 ps | +596.2 ps | +743.9 ps (b) | +739.9 ps | +735.4 ps |
| Insertion delay, SS / FF / TT | at most 350 ps (base 340 ps) | 334.0 / 248.5 / 276.7 ps | 338.7 / 252.3 / 280.9 ps | 317.0 / 230.7 / 259.6 ps | 316.4 / 222.8 / 255.4 ps (c) | 331.9 / 244.8 / 273.4 ps | 332.7 / 246.6 / 274.3 ps |
| Skew, SS / FF / TT | within 80 ps (base 75 ps) | 74.5 / 69.4 / 69.8 ps | 79.0 / 73.3 / 73.8 ps | 69.1 / 63.3 / 64.6 ps | 69.1 / 60.9 / 63.6 ps (c) | 70.7 / 67.2 / 65.6 ps | 70.7 / 67.5 / 65.1 ps |
| Port registers to mean arrival, SS / FF | within 5% of the period (grade 50 ps) | -- | -- | -24.1 to +42.6 / -22.7 to +36.2 ps | not measured on the final layout | within 33.0 / 32.7 ps (838 registers) | within 31.6 / 32.5 ps (846 registers) |
| Pin slew, worst | 320 ps | 313.5 ps | 306.5 ps (FF) | 305.4 ps (SS) | 327.5 ps: fails, 9 pins at SS, 4 at FF (b) | 313.6 ps (FF) | 314.1 ps (FF) |
| Function, registers equal (a) | netlist equals RTL | 13,186 of 13,186 | 13,221 of 13,221 | 13,186 of 13,186 | not run (d) | 13,194 of 13,194 | 13,229 of 13,229 |
| Static IR drop, VDD / VSS | 3% per rail | 2.17% / 1.92% | 2.20% / 1.93% | 2.36% / 2.23% | not run | 2.59% / 2.12% | 2.60% / 2.13% |
| DRC, LVS | no class beyond a stock block's | 0, 0 shorts | 0, 0 shorts, 0 routing markers | 0, 0 routing markers | not run (0 router violations) | 0, 0 shorts | 0, 0 shorts, 0 routing markers |
| Power at SS, workload | -- | 85.26 mW | 85.98 mW | 95.41 mW | 77.44 mW (b) | 85.58 mW | 86.32 mW |
| Throughput, pixels per lane per 1000 cycles | at least 990 | 1000 | 1000 | 1000 | 1000 (patched RTL) | 1000 | 1000 |
| Size, placed cells | about 50,000 (estimate) | 91,348 | 91,547 | 91,800 | 86,916 | 91,697 | 91,912 |
| Die area | at most 44,460 um2 (grade 43,291 um2) | 43,290 um2 | 43,290 um2 | 43,290 um2 | 43,290 um2 | 43,290 um2 | 43,290 um2 |
| Utilization of the free core | 52% (grade at most 54%) | 52.4% | 52.5% | 52.6% | 50.6% | 52.4% | 52.5% |
| SLVT share | at most 35% | 2.3% | 2.3% | 4.3% | 3.6% | 2.5% | 2.5% |
| Pin sides | stream inputs west, outputs east, the rest north | 669 ports | 669 ports | 669 ports | 669 ports | 669 ports | 669 ports |
| Layers | signal M1 to M7, power M8 and M9 | signal M2 to M7 | signal M2 to M7 | signal M2 to M7 | signal M2 to M7 | signal M2 to M7 | signal M2 to M7 |
| Scan | full scan, 16 chains, flushed | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 (tree stage) | 16 of 16, 13,172 of 13,172 functional flops on a chain | 16 of 16, 13,207 of 13,207 functional flops on a chain |
| Reset | no control output unknown | 226 of 226 | 226 of 226 | 226 of 226 | 226 of 226 (patched RTL) | 226 of 226 | 226 of 226 |
| Recursion reserve at SS | clip change's cost plus 5 ps | at least 143.0 ps | -- | -- | not run | 127.9 ps | -- |
| Second revision, changed cells | at most 250, macros, pins, grid and tree kept | -- | 220 | -- | -- | -- | 240 |

(a) Against the RTL, two holding-register points of the clip revision and
of the grade rest on 64 random runs.
(b) The sign-off command's slack, electrical and power checks alone, on
the derivative's final layout of run L1; no sign-off run.
(c) The project's clock report on the same layout.
(d) The patched RTL is proved equal to the frozen RTL (`make prove-lp`);
the netlist against RTL check of the sign-off command was not run.

Every corner uses the typical view of the SRAM macro with a 10% derate
(*Depth completion engine: integration*, section 8.2), so the timing, slew
and power figures at SS and FF are estimates.

The low-power derivative's specification (section 15) keeps the base's
core clock of 891 MHz (1.122 ns) and the released outline (die area at
most 43,291 um2), and limits power to 80.0 mW at SS on the released
workload, 6% below the base's 85.26 mW.

## Status

The figures come from the runs and commits below.

- Release 1.0, signed off. Base F17 from the flow of commit 9dd58b3, sign-off at 19c66ca, release run at 564ab83. Clip revision F17-ECO4 from the flow of 6af24cf with the last stage of f61af77, sign-off at f61af77, release run at fac8247.
- Release 1.0.1, signed off. Both revisions were rebuilt from an empty build as F17 and F17-ECO4 again and signed off from a clean clone of commit b71a8bf (run R101), so the figures stay those of release 1.0. The layout check of that rebuild from commit 543912d gives the pin sides, layers and SLVT share of both revisions.
- Release 1.1, signed off. The 1.0 GHz grade (run S2) from the grade's flow files of commit caa6e8c and later, sign-off and release run at commit bafb866.
- Core reset repair with full scan, in progress. The RTL of every configuration mends two faults at the core reset (design review S3 and S5): each `s_axis<n>_tready` and `m_axis<n>_tvalid` is 0 as soon as `core_rst_n` falls (its register gated by the core reset), and a pixel (0, 0) held across a core reset is dropped. Every flop but the reset and clock-crossing synchronizers is a scan flop on a chain (RTL of commit 9f130a2). The testbench checks both faults (commit 412bd9e). **The base is laid out again from empty as run F19 and signed off** (record *F19: base laid out again with full scan*): `make closure` and `make signoff-base` at commit 9f130a2 gave SIGNOFF PASS (29 groups, 6 of 6 own checks), with the figures of the last column above; its summary is `doc/summary_base.rst`. Its release run (`make release-base` at commit d4ff30a) passed under the release bars with its record compared (30 groups). **The clip revision's ECO on F19 is signed off** (record *F19-ECO*): its first sign-off run failed three stream input paths by up to 17.7 ps, which a threshold swap step on the routed database (`flow/threshold_swap.tcl`) mended with six SLVT hold buffers of the ECO and no base cell; `make signoff-eco` at commit d4ff30a then gave SIGNOFF PASS (30 groups, 6 of 6 own checks, 240 of 250 changes), with the figures of the last column above; its summary is `doc/summary_eco.rst`. Its release run (`make release-eco` at commit c78fa63) passed under the release bars with its record compared (31 groups, 6 of 6 own checks). **The grade is not signed off on the present RTL.** Its layout S4 (record *S4: 1.0 GHz grade laid out again with full scan*) failed the sign-off command's electrical group at commit 4d46bff on 63 scan-enable pins of leaf clock gates at SS and 78 at FF (381.9 ps at worst against 320 ps). The grade's last stage `1ghz_slew` (commit 585506c) splits the nets over 85% of the slew limit on the second closure round's extraction and routes every signal net again around the clock nets and the nets of little slack, which keep their wires. Run S6 (record *S6: 1.0 GHz grade rebuilt from empty and taken to sign-off*) laid the grade out again from an empty build with the same files (commit 1f1da97), every stage equal to S4's, through its last stage: `make signoff-1ghz` at commit 1f1da97 failed the routing group on one corner-spacing marker on M4 between `u_config_crossing/_1232_` and the HCLK root net, with the other 28 groups and 5 of 5 own checks passing (setup +1.8 ps at SS, hold +8.2 ps at FF, worst pin slew 315.9 ps). The last stage routes the signal nets around clock wires held as obstructions, against which the router applies no corner spacing. A route mend step after it (`flow/1ghz/route_mend.tcl`, commit 389776e) routes such nets again with every other net kept as a wire; its fourth try on S6 routed four nets with 0 markers, and the flow's final report then read +1.85 ps of setup with no violation, so the grade's layout of the present RTL stopped after that step, ahead of `make signoff-1ghz`. **The grade's last signed-off layout is therefore S2 of release 1.1 (commit bafb866)**, built from the RTL before the core reset repair: it still takes a tuser beat held across a core reset as pixel (0, 0) of the next frame, and keeps its stream ports live for up to a core_clk cycle after `core_rst_n` falls.
- Release 1.2, deferred. The low-power derivative is specified (specification, section 15) from the signed base's power breakdown (run L0). Its RTL patch is proved equal to the frozen RTL (`make prove-lp`) and passes the testbench. Its first attempt (run L1, the derivative's flow files of commit 1f42b12, built at commit 3db3179) was taken through both closure rounds: the sign-off command's power check gives 77.44 mW on its final layout, under the goal of 80.0 mW, and its slack check passes, but its electrical check fails on 9 clock-gate enable pins at SS and 4 at FF, whose slew passes 320 ps by up to 7.5 ps. It is not signed off.

Open:

- The core reset repair with full scan is signed off on the base (F19) and the clip revision (F19-ECO), not on the grade. The grade's layout of the present RTL (S6) failed sign-off on one routing marker, and its route mend step (`make slew-1ghz`) stopped twice on pins without access points (DRT-1231) and once on its own window check, which was then corrected, and its fourth try routed the four listed nets with 0 markers (flow final report +1.85 ps of setup, no violation); the layout then needs `make signoff-1ghz` and `make release-1ghz`. From an empty build the grade's stages took 3 h 24 min on this machine, through the last stage, and its sign-off 47 min. Release 1.3 is not declared (*Release record*, section 6).
- The grade's last route left one end-of-line keep-out marker on M3 against a held wire, which the sign-off command's routing check did not report (S6); the route mend step lists its net.
- The closure rounds (`flow/closure.tcl`) read the constraints before the parasitics, so the port budgets' reference register is picked on the unextracted tree; on F19-ECO's eco_route database its clock arrived 29 ps earlier at SS than that of sign-off's pick, and the rounds read stream input paths that much better than sign-off. The clip revision mends the result by its threshold swap step; the script is unchanged, since the released stamps hash it.
- The low-power derivative fails the sign-off command's slew limit on 9 clock-gate enable pins after its second closure round (9 at SS and 4 at FF, 327.5 ps at worst, against 320 ps), and its full sign-off, release run, views and summary are not made yet.
- The sign-off command's exception audit counts 14 exceptions on the grade against the base's 11. Only the recorded figure is affected.
- The sign-off draw on the present RTL leaves four survivors, 29, 99, 101 and 106, which the proofs name 29, 97, 99 and 104 (their numbers on commit 7cea01f's RTL). Run again on the present RTL, mutant 97 is proved equal with the test pins tied (`mutant97_tied_lemmas`, 981 s of its 1800 s time-out) but undecided with them free, as is mutant 29 with the test pins free, so `make prove-mutants` still exits 1.
- The testbench cannot reach the two scan-mode counterexamples of mutants 99 and 104 (proof numbers), because it holds both test pins at 0.
- A comment in `flow/closure.tcl` still names a removed trial stage. The released stamps hash that file.
- The router left 1 end-of-line marker on M3 of F17-ECO4, which the sign-off command's routing check did not find.
- The cell count is about twice the estimate of 50,000.

## Build

The test command, which CI runs:

    make ci

It runs the model's self-test and the case comparison, the reset
simulation, the sign-off command's lock, design, bench, mutant and coverage
groups, the flow through global placement with its checks, the early
sign-off and the floorplan and scan check, and ends with a line `N passed,
M failed`. It also runs the testbench on the low-power derivative's
patched RTL and the patch's equivalence proof. On a clean clone of commit
389776e with an empty HOME it passed 10 of 10 steps in 18 minutes, at low
priority beside the grade's route mend step. The commits after it change
that step's scripts and net list, which CI does not run, one stamp list in
`flow/1ghz/grade.mk`, and documents and records.

The sign-off targets are listed below.

| Command | Result |
|---|---|
| `make signoff WORK=build/flow NUM_CORES=14` | both revisions built and signed off, stale stages only |
| `make signoff-1ghz` | the 1.0 GHz grade |
| `make signoff-all` | both revisions, then the grade, then the low-power derivative |
| `make release`, `make release-base`, `make release-eco`, `make release-1ghz` | the same sign-offs with the release bars |

The low-power derivative's targets end in `-lp` (`make synth-lp` to `make
closure-lp`, `make signoff-lp`, `make release-lp`). The stage targets,
their times from an empty build and the own checks are given in the
*Release record* in `runs/`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and Yosys, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts and
the ASAP7 platform in `$FLOW_HOME`, KLayout, Python 3, and ImageMagick for
the layout picture.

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
| `lp/` | the low-power derivative: RTL patch, its own tree hook and closure script, flow settings and make rules |
| `tb/` | self-checking top-level testbench and SRAM model |
| `constraints/` | SDC by mode (`func`, `shift`) and by interface, and the 1.0 GHz grade's in `constraints/1ghz/` |
| `flow/` | flow settings and scripts on OpenROAD-flow-scripts |
| `scripts/` | own checks (layout and floorplan, clock report, four-state reset simulation, scan shift simulation, recursion reserve, the ECO's change count), the summary generator, and the CI and sign-off steps |
| `signoff/` | sign-off configuration of each revision, of the 1.0 GHz grade and of the low-power derivative, the specification's limits, generated bump feed points, and the list of open items |
| `runs/` | table of runs, a record of each deciding run, the release record, and the sign-off figures |
