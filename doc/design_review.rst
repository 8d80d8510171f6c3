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
       late. If the held beat is pixel (0, 0) of the next pass, its
       ``tuser`` is set, so dropping beats until ``tuser`` does not help.
     - serious
     - ``tuser`` marks pixel (0, 0) of every pass, and each lane drops beats
       until it. A beat offered at the first core_clk edge of a core reset
       and held until the port opens is dropped whatever its ``tuser``. A
       misplaced ``tuser`` or ``tlast`` sets FRAMING_ERROR.
     - bench runs ``core_reset`` (pixel (0, 0) of the next pass or frame
       held across a core reset on each lane, and a mid-row beat) and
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
   * - S5
     - ``core_rst_n`` falls 300 ps after a core_clk edge. The ready and valid
       registers take the synchronized reset at the next edge only, so the
       DMA hands over a beat and the ISP takes one while the core is in
       reset, and a fall inside their setup window can leave a port or a
       status level that HCLK samples metastable.
     - serious
     - Each stream ready and valid port is its skid buffer's register gated
       by the core reset, which ``reset_sync`` raises at once; the register
       and the six status levels into HCLK, which HCLK reads only through
       synchronizers, take the reset synchronously and stay scan flops on
       the chains.
     - every bench run (ports checked 5 ps after each fall and on the first
       edge of the reset), and ``core_reset`` (falls at 12 phases of
       core_clk with the streams live)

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
       50 ps as built. On the RTL of the core reset repair (run S3) the
       tree builder clustered one scan flop 41 um from its gate clone
       (+51.6 ps at SS); the grade's tree hook now moves port registers
       far from their leaf stage, and S3's tree stage reads -24.3 to
       +42.1 ps at SS and -21.7 to +36.0 ps at FF. On the RTL of full
       scan (run S4) the tree stage reads -24.6 to +38.8 ps at SS and
       -24.8 to +32.5 ps at FF, and on S4's final layout the sign-off
       command's clock group passed (16 of 16).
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
     - Variants ``1ghz``, ``1ghz_closure1``, ``1ghz_closure`` and the
       last stage ``1ghz_slew`` with stamps of their own.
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

3 Low-power derivative
======================

The plan of the low-power derivative (specification, section 15) was
worked through against the base's figures and files (L1 to L4), and read
again against the requirements alone (L5 to L12). The faults found are
listed below. A cover that names a run of the derivative which has not
been made yet is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A clock step judged after the tree stage is judged on a network
       that the closure rounds change by about a fifth. The routed base
       reached them with core_clk spread over 88.8 ps at SS and 80.4 ps at
       FF and hold at -28.9 ps at FF, and its rounds added 936 delay
       buffers and 142 hold buffers. The flow's own estimate (171.7 mW
       against the signed 85.26 mW) judges nothing.
     - serious
     - A clock step is judged after the closure rounds, with the sign-off
       command's power check on the routed extraction, the delay and hold
       buffers of the rounds counted against it. A logic step may be
       judged at the tree stage once that estimate has been compared with
       the sign-off figure on the base.
     - the early estimate on the base against its sign-off figure, and a
       before-and-after table for each step (specification, section 15.5)
   * - L2
     - ``leaf_group 8`` is in the shared tree hook and the skew and
       insertion targets in the shared closure script, and every
       variant's tree stamp hashes those files by name, so any edit lists
       the tree, route, final and closure stages of the base, the second
       revision and the grade under ``make -n``.
     - serious
     - The derivative has its own copies of the tree hook and the closure
       script (``lp/cts_post.tcl``, ``lp/closure.tcl``), and its stamps
       hash those.
     - ``make -n`` on the released builds after the derivative's files
       landed
   * - L3
     - The fixed outline caps the area that can go. The free core is
       41,463.7 - 12 x 16.72 x 84 = 24,609.9 um2, and the layout check
       holds the final utilization to 50 to 54%, so cells and taps must
       stay at or above 12,305 um2, about 590 um2 below the base.
     - moderate
     - The band is a budget of the plan, area is tracked after each
       step, and savings that keep area come first.
     - the layout check on each layout of the derivative
   * - L4
     - A leaf of 16 registers arrives about 10 ps later at SS and 7 ps
       later at FF than one of 8, so the base's worst FF hold path
       (+5.8 ps, lane 1 cost to pick guide) would go to about -1.2 ps if
       its capture leaf were merged. FF skew has no room, and the macro
       clock taps stay as released.
     - moderate
     - Hold buffers are not counted as a saving, and leaves merge only
       where every captured path keeps its FF hold margin.
     - hold at FF and the hold-buffer count in each step's table
   * - L5
     - Step 1's saving is predicted on the tree stage, before the closure
       rounds, which upsize any clock driver whose slew reaches 55 ps at
       TT and add delay buffers where the spread grows (936 in the base).
       Weaker drivers make both more likely, and the tree-stage arrivals
       (515.9 ps at the latest) are 166 ps above the routed ones, so they
       cannot show a change in insertion delay.
     - serious
     - Each cluster driver is sized to its load (BUFx8, or BUFx12f where
       its slew then passes 40 ps at SS), insertion delay, skew and slew
       are judged only by the clock report after the closure rounds at
       every corner, and the run's table counts what the rounds give back.
     - run L1: the rounds added 2 delay buffers (the base's 936), the
       clock report passed at SS, FF and TT (skew 69.1, 60.9 and 63.6 ps),
       and its record gives the table; open until the derivative is
       signed off
   * - L6
     - The macro clocks run about 40 ps ahead of the registers, since the
       macro inputs need 50 ps of hold. If the registers' arrivals moved
       and the taps did not, that lead would shrink and the macro inputs
       would lose hold at FF.
     - serious
     - The taps are chosen after the resize, against the register
       arrivals that it leaves, as in the base's tree hook, so the lead is
       kept.
     - run L1: the sign-off command's slack check passed on the final
       layout (hold +10.5 ps at FF) and the clock report found the 12
       macro clock pins clocked at every corner; open until the
       derivative is signed off
   * - L7
     - The port register window (5% of the period, 56.1 ps) is not a goal
       of the closure rounds, which aim at a 70 ps spread and a 335 ps
       latest arrival, so a changed tree could move a port register out
       of it.
     - moderate
     - The window is measured after the tree at SS and FF with the
       released constraints (``make port-window-lp``) and judged on the
       final layout by the sign-off command's clock group.
     - run L1: inside the window after the tree, and the sign-off
       command's clocks check passed on the first closure round's layout
       (port registers within 34.6 ps); not yet judged on the final
       layout
   * - L8
     - The gate wrapper opens its gate in reset (``ENA = enable | reset``),
       which the plan did not reconcile with line-buffer gates that stay
       shut, and a gate on ``config_core`` that opened in reset would load
       the holding bus, which HRESETn does not reset.
     - moderate
     - The plan states each gate's reset input: tied low for the line
       buffer, the core reset for ``config_core``, whose block keeps its
       reset and take enable, so it loads zero in reset as before.
     - ``make prove-lp`` (proved, 86 s), which compares every register's
       next value with the frozen RTL's in every state, reset included,
       and the four-state reset simulation of the patched RTL
   * - L9
     - The number of gate clones, the leaf stages per leaf net and the
       timing of the new gates' enables are not budgeted: the 126- and
       120-bit groups need at least 248 clones, more where a group is
       split over leaf nets.
     - moderate
     - The tree hook logs the clones that it builds, every register still
       sees exactly one leaf stage, and the sign-off command's gating
       checks time every enable.
     - run L1: the slack check passed on the final layout (42 of 42);
       open until the derivative is signed off
   * - L10
     - The power figure can be an artefact: gated clock nets that the
       activity does not reach, or a cell model that charges no clock-pin
       power while its enable is low. The SRAMs take 64% of the total on
       the kit's model, and the breakdown was first taken before the
       closure rounds (85.12 mW) while the goal counts from 85.26 mW.
     - serious
     - The command's power check needs the activity of 95% of the pins,
       clock pins included, and simulates the final netlist on the
       workload. Each record gives the power outside the SRAMs beside the
       total, reads the gated nets' toggle rates from the instance table,
       and compares with the signed base after its closure rounds. The
       figure is stated as the command's estimate at SS.
     - run L1: 77.44 mW on the final layout, 22.59 mW outside the SRAMs
       against the signed base's 30.36 mW, with the capture registers'
       power falling from 1.62 to 0.54 mW
   * - L11
     - An enable multiplexer replaced by a clock gate defeats a
       combinational equivalence check, and the plan did not say against
       which RTL the derivative is signed off, nor what fails at 80.01 mW.
     - moderate
     - A sequential proof of the patched RTL against the frozen RTL at the
       ports (``make prove-lp``), a sign-off configuration of its own with
       the patched RTL in its design file, and the locked limits included
       unchanged, whose goal fails above 80.0 mW.
     - ``make prove-lp`` (proved) and ``make prove-lp-bad`` (a gate on the
       wrong enable gives a counterexample); the locked bench on the
       patched RTL (16 of 16)
   * - L12
     - Steps 1 and 2 bring cells and taps to about 12,420 um2 against the
       floor of 12,305 um2, and the placed saving may be larger than the
       synthesized one. No cell may be added to reach a size.
     - minor
     - The layout check judges the band after the closure rounds on every
       attempt, and an attempt below 50% is rejected.
     - run L1: 50.6% (cells and taps 12,441 um2) on the final layout
