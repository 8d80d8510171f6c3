.. ==========================================================================
.. f16_new_outline.rst  Closure flow on the outline derived again
.. ==========================================================================

==================================================
F16: closure flow on the outline derived again
==================================================

1 Run
=====

A clean clone of commit f40f5f9 took F14's synthesis (stamp unchanged) and
ran ``make cts WORK=build/flow NUM_CORES=8`` and then ``make closure
WORK=build/flow NUM_CORES=12`` on the outline of section 10.1 of the
specification (core 160.974 x 257.58 um, die 165.294 x 261.9 um, 43,290
um2). It took 2 h 08 min to the closure round's GDS (floorplan to tree 20
min). The flow is F15's with two closure rounds. The hand-off views of the
base and the picture followed (``make views-base final-picture``), and the
sign-off command and the own checks ran on the layout from the project's
checkout (``scripts/signoff.sh base`` with the run's folder as WORK).

The run is not signed off. The final netlist differs from synthesis at 24
registers (section 5), which the new chain reorder caused, and the sign-off
run was stopped by the kernel's memory limit after 582 s, because the
second revision's detailed route ran beside it. Sections 2 to 4 give what
the layout shows apart from that fault.

2 Clock tree and timing closure
===============================

The project's clock report on the routed layout, with extracted
parasitics, in ps (core_clk, 12,787 registers and 12 macro clock pins, func
and shift alike):

========  ======  ======  ======  ======  =====
Corner    Min     Mean    Max     Skew    Slew
========  ======  ======  ======  ======  =====
SS        263.1   288.1   337.2   74.1    78.0
FF        181.5   202.2   250.9   69.4    40.0
TT        210.3   231.5   279.5   69.3    49.4
========  ======  ======  ======  ======  =====

Against F14 (352.2, 272.8 and 298.8 ps of insertion; 74.3, 79.3 and 75.2
ps of skew), the SS insertion is 15.0 ps lower and within 340 ps, and the
skew is within 75 ps at every corner and mode. The latest register is
u_lane2/g_upper_delta[0].neighbour[49] at every corner. HCLK stays within
118.7 ps and 9.7 ps.

The closure rounds read the extraction once per corner. Their figures and
the clock report's agree within 0.8 ps::

    closure, before its moves:  core_clk arrival 257.9 to 336.8 ps (78.9 ps) at SS, 179.8 to 250.5 ps (70.6 ps) at FF
    closure, after its moves:   core_clk arrival 261.9 to 336.8 ps (74.9 ps) at SS, 180.7 to 250.5 ps (69.7 ps) at FF
    clock report, routed:       263.1 to 337.2 ps (74.1 ps) at SS, 181.5 to 250.9 ps (69.4 ps) at FF

On F14 the FF figures were 72.9 ps of spread in the ECO against 79.3 ps in
the clock report. The sign-off command timed the routed layout with no
setup, hold or slew miss in either mode (slack group 42 of 42, electrical
13 of 13).

The base after detailed routing read 248.2 to 337.3 ps at SS (89.1 ps) and
170.1 to 251.0 ps at FF (80.9 ps), wider than F15's 73.5 ps on the old
outline. The first round closed the spread with 920 delay buffers ahead of
early leaf stages and 5 retapped late stages over 40 passes, with 955 cells
in all; the second, threshold-only round moved 15 stages and added 107
cells, mostly hold buffers. The late tail stayed at 336.8 to 337.3 ps in
both rounds, since its stages are SLVT and their largest size already.

3 Hold buffers
==============

Hold repair after the tree inserted 5,578 buffers (F14: 12,399), and after
global routing 26 (F14: 1,698). The classes on F14 and F15's tree stages
are in the F15 record, which F16's tree repeats on its own outline.

4 Layout
========

======================================  ======================  ======================
Figure                                  F14 (final)             F16 (final)
======================================  ======================  ======================
Core, die                               163.188 x 261.09 um,    160.974 x 257.58 um,
                                        44,458 um2              43,290 um2
Global route                            0 overflow, 750.6 mm    0 overflow, 741.4 mm
Detailed route                          0 violations            0 violations, 25 min
                                                                41 s on 12 threads,
                                                                peak 30.9 GB
Cells (no taps or macros)               100,284                 91,315
Cells and taps, area                    13,540.3 um2            12,892.7 um2
Utilization                             52.6%                   52.4%
Flow's power estimate at SS             172.8 mW                171.7 mW
Flow's worst drop, VDD and VSS          8.97 and 8.93 mV        9.37 and 9.21 mV
Worst setup at SS (flow)                +8.2 ps (sign-off)      +18.9 ps
======================================  ======================  ======================

The layer use after global routing (M2 to M7): 35.2%, 45.3%, 17.3%, 17.8%,
12.4% and 3.0%, with 0 overflow.

5 Fault: the chain reorder moved functional loads
=================================================

The sign-off command's equivalence check failed::

    FAIL  equiv        5 of 6 items passed, 234 s
          fail registers: 24 of 13186 registers' next states differ from the
          synthesised netlist: u_lane1.delta_red[11], u_lane1.delta_red[12], ...

and the workload on the final netlist failed at lane 1, pass 1, pixel 1260.
The registers lie in lanes 1 to 3 (delta_red[11] to [19] of lane 1,
delta_blue[21] to [29] of lane 3, and six single bits).

The cause is the chain reorder's end of chain. To move the scan-out port to
a chain's new last flop, it walked back from the port through buffers and
reconnected the input of the first buffer that it met. Where a repair
buffer on the old last flop's output also drove functional logic, that
logic then took the new last flop's value. The walk now passes a buffer
only while the net that the buffer drives has no other load (commit
9dd58b3). The sign-off equivalence passed on F16's placement reordered by
the fixed code (6 of 6), and F15's layout, reordered by the same code as
F16, carries the same kind of fault.

6 Second revision on F16
========================

The clip ECO ran on F16's final layout up to its detailed route, which was
stopped once the fault above was found. Its patch took 247 cells (35 of
them registers), hold repair 23 buffers, and 123 dead gates were swept:
393 changes against the 250 allowed. On F14's layout the same patch took
137 cells, with every one of its 225 changed loads patched by a moved pin;
on F16's, 18 of 249 loads fell back to copies of their cones, in lanes 1
and 3. Those 18 loads are u_lane1/delta_red[11] to [19] and
u_lane3/delta_blue[21] to [29], the registers of section 5: the ECO's
netlist comparison found that their cones read another flop than the
synthesised base reads (config_core[23] behind a scan-out buffer in place
of g_upper_delta[1].neighbour[67] in lane 1), and copied the cones from
the patched netlist to restore them. The overshoot is therefore the base's
fault seen from the ECO. On F17's routed base, which is equivalent to its
RTL, the trial (``make eco-trial`` with the base before its closure rounds
as the start, placed and globally routed) took 137 cells, 31 hold buffers
and 10 swept gates: 178 changes, with all 225 changed loads patched by a
moved pin. The recursion's slack at SS with the
new nets on the global route was 126.1 ps at least (lane 3), and the best
stage's 239.9 ps.

7 Not run or not checked
========================

* The sign-off run stopped after 582 s (placement, size, structure,
  design, grid, crossings, LVS, equivalence, electrical, parasitics,
  corners, slack and macros had reported); DRC, routing, the bench groups,
  power, IR and the faults did not report.
* The own checks on the layout passed: scan shift (16 of 16 chains), clock
  report, layout check, four-state reset simulation, recursion reserve.
  The scan shift passes although functional loads moved, since it flushes
  the chains only.
* The base is not frozen, and F17 rebuilds it from the tree stage with
  the fixed reorder. F17's routed base, before its closure rounds, passed
  the sign-off command's equivalence check (6 of 6).
