.. ==========================================================================
.. design_review.rst  Faults found in the plan and their cover
.. ==========================================================================

=========================================
Depth completion engine: design review
=========================================

1 Findings
==========

The plan was worked through case by case against the requirements, at
limits, at mode and reset changes, and against its own budgets. Each fault
that could be shown with a failing case is listed below with its severity,
the fix now in the specification and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane n sends its first pair west in every row, but lane n - 1 uses it
       only in the next row, so the pair of the last row stays in the FIFO
       and the next pass reads its neighbour's previous row at every strip
       boundary.
     - serious
     - No west send on the last row, the left pair is popped after column 0
       uses it, a FIFO that is not empty at a pass end sets EXCHANGE_ERROR,
       and a core reset empties every FIFO.
     - bench run ``boundary`` (six passes against the model at every strip
       edge), the RTL's FIFO-empty assertion, EXCHANGE_ERROR read as 0
   * - R2
     - With every port registered at the boundary, a one-cycle ``tready``
       drop overwrites the output word on offer, and an AHB-Lite read
       returns data from the cycle before its address phase.
     - serious
     - Two-entry skid buffers at the stream ports. The AHB-Lite slave drives
       HRDATA and HREADYOUT from its address-phase register.
     - bench runs ``backpressure`` and ``registers``
   * - R3
     - The SRAM model drives unknown read data in every cycle without an
       access, so a stall in the cycle after a read loses the word.
     - moderate
     - An ungated register captures each read word in the cycle after its
       read, and a stall only holds back the next read.
     - bench runs ``backpressure`` and ``stalls`` with a macro model that
       returns random data outside a read, on RTL and both netlists
   * - R4
     - With three forward and backward pairs the sixth pass is backward, so
       the ISP back end would get the map turned through 180 degrees.
     - moderate
     - Each pair runs backward first, so pass 6 is forward.
     - bench run ``workload`` (pass 6 in raster order)
   * - R5
     - A seed never reaches its own pixel when the minimum covers only the
       upper row, and a backward pass drops what the forward pass found.
     - moderate
     - The best upper candidate includes the pixel's own prior or seed at
       edge cost 0.
     - bench run ``stalls`` on case ``single_seed``
   * - R6
     - Behind a reset synchronizer the AHB-Lite slave is still in reset
       when the first address phase after ``HRESETn`` is sampled, and drops
       the write with an OKAY.
     - serious
     - ``HRESETn`` is a synchronous reset of the HCLK logic, timed as an
       HCLK input.
     - bench runs ``bus_reset`` and ``reset_min`` (write and read in the
       first HCLK cycle after ``HRESETn``)
   * - R7
     - A synchronous reset does not reach registers behind a closed clock
       gate, so a blocked output keeps ``tvalid`` high through a core reset.
     - serious
     - ``clock_gate`` ORs its domain's reset into the enable, and the
       minimum reset length covers the gated pipeline.
     - bench run ``core_reset`` (core reset with each output blocked and
       with a lane stalled at a row start)
   * - R8
     - In the ECO, a clip flag flop on the recursion's clock leaf shifts only
       when the recursion takes a pixel, so the flag drifts from its pixel
       under stalls.
     - serious (ECO)
     - One flag flop per stage on that stage's enable and gated clock, with
       room and leaf headroom kept at every stage.
     - second revision's bench: ``stalls`` (clip regions with stalls at
       every pass start and flags changed between passes) and
       ``backpressure`` (clip cases under random flow control)
   * - R9
     - Indexing the confidence table by the top four distance bits wraps
       16383 towards point 0, so an unreached pixel reports high confidence.
     - moderate
     - Points at 1024 i, flat at point 15 from 15360 upward.
     - bench run ``stalls`` on case ``confidence`` (15359, 15360, 16382 and
       16383), model self-test
   * - R10
     - A hand-built trunk with gating by stage group leaves gated branches
       unbalanced, and the ICG's own delay puts port registers outside the
       80 ps window.
     - serious
     - The tree builder builds one core_clk tree over every register, and
       each gate is cloned at the leaves after the tree, one stage per
       leaf group, so gated and ungated registers see the same number of
       stages. Skew is measured at SS and FF on every sink before routing.
     - clock tree runs F5 and F6 (420 and 161 ps of skew with the gates
       left to the builder), F9 (100 ps with leaf gates, without repair)
       and the project's clock report on the routed F12 (85 to 89 ps) and
       F13 after the timing ECO (76.0 ps SS, 82.2 ps FF, 78.1 ps TT), and
       F14, built by make signoff from a clean checkout (74.3 ps SS, 79.3
       ps FF, 75.2 ps TT); closed
   * - R11
     - The allowance for tree, hold and repair cells was half of what this
       kit needs, so an outline fixed from synthesis is too small.
     - serious
     - 9,000 cells budgeted, macro clock pins tapped early, the outline fixed
       from the first routed design.
     - runs F1, F2 and F4 (synthesis counts and placement), F5 (trial
       through the tree and hold repair), F12 (routed: 98,455 cells at
       61.7%, so 52% needs a core of 163.2 x 261.1 um) and F13 on that
       outline (100,073 cells, 52.5%), F14 (100,284 cells, 52.6%); closed
   * - R12
     - An RVT tree over the 199 um from the north pin to a quadrant takes
       about 440 ps at SS, over the 350 ps cap.
     - moderate
     - Clock buffers and gates move to LVT or SLVT after the tree, with 170 ps
       of trunk and 150 ps of leaves.
     - clock tree runs and the project's clock report; F5 read 640 ps at
       SS, the routed F12 361 ps with SLVT buffers and stages, F13 348.8
       ps after the builder buffered its own long wires and the timing
       ECO trimmed the tails, F14 352.2 ps (u_lane3/cost_upper[55],
       whose leaf stages are SLVT already), and F16 337.2 ps with the
       trunk on M6 and M7 and the skew within 74.1 ps at every corner;
       closed once a signed-off base confirms it (F16's netlist failed
       equivalence on an unrelated fault)
   * - S1
     - An ``HRESETn`` or an AHB-Lite write just after START changes the
       configuration while the core captures it, so a frame can start with
       a mixed row count or width.
     - serious
     - START copies the configuration into HCLK holding registers that
       ``HRESETn`` does not clear and that cannot reload until the core has
       taken them.
     - bench runs ``collisions`` (write in the cycle after START) and
       ``reset_sweep`` (each reset across the start handshake)
   * - S2
     - The ECO adds a gate in series with the recursion, which may sign off
       with a few picoseconds of slack, and after freeze the loop can no
       longer be restructured.
     - serious (ECO)
     - The clip select sits on the best stage's bubble condition, outside
       the recursion loop. A trial ECO on the routed base measures what the
       change takes, and the base keeps that plus 5 ps on the recursion,
       the best stage and the line-buffer write data.
     - ``make eco-trial`` on F14 (no slack taken; a select on the result
       took 25 to 33 ps) and ``scripts/recursion_reserve`` (5 ps) at base
       sign-off
   * - S3
     - After a core reset the DMA still offers the beat that it held, and the
       engine takes it as pixel (0, 0), so every later frame is one pixel
       late.
     - serious
     - ``tuser`` marks pixel (0, 0) of every pass, each lane drops beats
       until it, and a misplaced ``tuser`` or ``tlast`` sets FRAMING_ERROR.
     - bench runs ``core_reset`` (stale beat held across a core reset) and
       ``collisions`` (misplaced ``tuser`` and ``tlast``)
   * - S4
     - Strip widths that are not multiples of 12, or below the read-to-write
       lag, make a single-port macro see two accesses in one cycle or read
       the row before last.
     - serious
     - Only multiples of 12 from 48 to 960 are legal, and START with any
       other width sets GEOMETRY_ERROR.
     - bench run ``collisions`` (widths 36, 958, 972 and row count 0) and
       the 48-pixel cases

2 Speed grade at 1.0 GHz
========================

The plan of the 1.0 GHz grade (specification, section 14) was worked
through against the released files and figures. The faults found are
listed below. A cover that names a run of the grade which has not been
made yet is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The flow settings, the closure rounds, the views, the clock report
       and the recursion reserve read the base's SDC and its 1122 ps by
       fixed path. At 1.000 ns a closure round that reads 1122 ps repairs
       nothing, and the views ship a 1.122 ns clock.
     - serious
     - Every stage and check of the grade takes the grade's constraints,
       and the grade's flow reads core_clk's period back from each SDC
       that a stage writes and stops unless it is 1.000 ns.
     - run S1, whose synthesis, floorplan, placement and tree stages each
       read 1000 ps back from the SDC that they wrote
   * - G2
     - The stamps hash ``constraints/*.sdc`` and the shared flow scripts,
       so a new SDC there, or 505, 450 and 1122 turned into variables,
       reruns both released revisions, whose frozen list names F17's own
       instances.
     - serious
     - The grade's files lie outside the released stamps' patterns, its
       variants and stamps are its own, and the released scripts that are
       hashed run as edited copies in the grade's variants.
     - the 13 released stamps computed before and after the change
       (equal), and ``make -n`` on the rebuilt F17-ECO4 build, which finds
       both revisions current
   * - G3
     - The sign-off clock check holds port registers within 5% of the
       period of the mean arrival: 56.1 ps at 1.122 ns, 50.0 ps at
       1.000 ns. The released trees put their latest sinks 48.2 to 51.7 ps
       above the mean.
     - serious
     - The port registers' leaves are balanced to the mean, and that
       window is measured after the tree, before routing.
     - the port window after the grade's tree stage (run S1): -20.0 to
       +43.5 ps at SS and -21.6 to +36.4 ps at FF; the same on the grade's
       final layout (run S2): -24.1 to +42.6 ps at SS and -22.7 to
       +36.2 ps at FF, and the sign-off command's clock group passed (16
       of 16). No leaf was moved towards the mean: the window was inside
       50 ps as built.
   * - G4
     - The bench and the power workload take core_clk's period from the
       design file (1.122 ns), so IR drop would be judged on about 11% too
       little power.
     - moderate
     - The grade has a design file of its own at 1.000 ns
       (``build/1ghz/design.json``, made from the released one).
     - ``--only design,bench`` on that file (bench at ``+period_ns=1``);
       the grade's sign-off run S2, whose power group read 95.41 mW on the
       workload at 1.000 ns (85.26 mW for the base at 1.122 ns) and whose
       IR group passed with that power
   * - G5
     - The port figures of the grade left out the 35 ps of uncertainty:
       the time inside the block is 515 ps in and 565 ps out, not 550 and
       600 ps.
     - moderate
     - Each class budget is derived as period, less outside delay, less
       uncertainty (specification, section 14.2).
     - the slack table by path class on the released base
       (specification, section 14.3)
   * - G6
     - One flow variant cannot hold three stages, and ``closure/6_final.odb``
       is the second revision's frozen start.
     - minor
     - Variants ``1ghz``, ``1ghz_closure1`` and ``1ghz_closure`` with
       stamps of their own.
     - the dry run of G2
   * - G7
     - A utilization bound set from the grade's own result cannot fail.
     - minor
     - The upper bound is fixed from a trial global route with no
       overflow, before the first full run.
     - the bound of 54% was fixed in the grade's flow settings from run
       S1, before the grade's first detailed route; the layout check of
       run S2 judged the final layout against it. The planted fault of the
       layout check on the grade (a turned macro) fails as it should; no
       fault plants a utilization over the bound.
