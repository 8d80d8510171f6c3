.. ==========================================================================
.. plan.rst  Specification of the depth completion engine
.. ==========================================================================

=================================================
Depth completion engine: specification
=================================================

1 Design
========

The engine fills sparse dToF depth samples out to a dense depth map at full
4K resolution, guided by the camera's YCbCr image. It sits between the camera
DMA and the ISP back end. The distance that it propagates is geodesic: a
step between two pixels costs a weighted L1 colour difference plus a fixed
spatial step, so depth spreads along surfaces and stops at image edges.

Four identical lanes each process one 960-pixel column strip of a
3840 x 2160 frame, one pixel per core clock. A pass is one raster over the
frame, and a frame takes six passes (three backward and forward pairs). Each
pass is a causal recursion. A pixel takes the cheapest of its own prior
state, five pixels of the row above and its left neighbour, and carries that
candidate's seed label and depth. The DMA turns the frame through 180
degrees for each backward pass, so the lanes always run forward. The ports,
word formats, registers and exact arithmetic are given in *Depth completion
engine: interface*. This document covers how the engine is built.

The block is implemented flat as one level, ``depth_completion``.
Synthesis keeps the module hierarchy, so every cell keeps its lane's name.

2 Performance
=============

Six passes of a 4K60 frame ask for 3840 x 2160 x 60 x 6 = 2.99 G pixel/s.
Four lanes at 891 MHz give 3.56 G pixel/s, so the engine is 84% busy. The
core clock is 1.5 times the 594 MHz 4K60 pixel clock.

A pass must end within 1 / (60 x 6) s, which is 2.475 M core cycles. Each
lane needs 2160 + 3 rows of 960 cycles, 2.076 M cycles, because lane 3
starts three rows after lane 0. That leaves 16% for backpressure, the row
start waits and the DMA's turnaround between passes.

3 Units
=======

The RTL has one module per file. The units are listed below, hardest first.

========================  ===================  ==============================================
Unit                      Module               Contents
========================  ===================  ==============================================
Lane datapath (x4)        ``depth_lane``       candidate window, edge costs, best-upper tree,
                                               recursion, confidence map
Line buffer (x4)          ``line_buffer``      three SRAMs, word packing, read-ahead,
                                               write-behind
Boundary exchange         ``boundary_fifo``    4-entry FIFO, one per direction per boundary
Stream skid buffer        ``stream_skid``      two-entry buffer at every stream port
Pass sequencer            ``pass_sequencer``   pass count, lane start, pass and frame end
Register file             ``register_file``    AHB-Lite slave, configuration, status, irq
Configuration crossing    ``config_crossing``  start handshake to core_clk, status back
Wrappers                  ``sram_256x128``,    kit SRAM macro, ICG cell, two-flop
                          ``clock_gate``,      synchronizer, reset synchronizer
                          ``sync_cell``,
                          ``reset_sync``
========================  ===================  ==============================================

4 Lane datapath
===============

4.1 Recursion
-------------

Everything that depends only on row r - 1 and on the pixel's own input word
is computed in a pipeline ahead of the recursion. That covers the edge cost
of each upper candidate, each upper candidate's cost, their minimum together
with the pixel's own prior state (the best upper candidate) and the edge cost
to the left neighbour. The only feedback is the left neighbour::

    left(x)   = sat(dist(x - 1) + edge_left(x))
    dist(x)   = left(x) < best_upper(x).dist ? left(x) : best_upper(x).dist
    label(x), depth(x) follow the winner

This loop closes in one cycle, because a lane takes a pixel in every cycle.
It holds a 14-bit add, a saturation, a 14-bit compare and a 42-bit select.
Its 42-bit result feeds the next compare, the line-buffer write data and the
output register, so it is placed as one tight cluster between the state
macros' write pins and the output stage.

4.2 Pipeline
------------

The stages of a lane are listed below. The whole lane moves as one: each
stage has a valid bit, its own enable and its own gated clock, and the
enable of every stage is the lane's advance.

===============  ============================================================
Stage            Contents
===============  ============================================================
input skid       two entries of guide, prior state and seed (73 bits)
input            the pixel word and its position flags
window           the upper pixels (state and guide), own guide, prior after
                 the seed rule, left guide, and at column 0 the left state
                 from the exchange FIFO
delta            per candidate: absolute Y, Cb and Cr differences, distance
                 plus step, label and depth
weight           per candidate: a carry-save pair of W_Y dY + W_C (dCb + dCr)
                 + 4 (distance + step)
cost             per candidate: the final add, the shift by 2 and the
                 saturation, also for the left edge cost
pick             first lowest of two groups of candidates, compared in parallel
best             the best upper candidate; at column 0 the left candidate is
                 folded in here
result           the recursion and its 42-bit state
level            confidence point, slope and fraction
blend            slope times fraction
output skid      two entries of the 44-bit output word, after the final add
                 and the pass-6 format
===============  ============================================================

The compare of the recursion is taken as the sign of the previous distance
plus the left edge cost minus the best upper distance, so one carry chain
decides it. No saturation is needed inside the loop, because a winning sum
is below 16383. A pixel is valid at the output 11 cycles after it was
taken, with continuous input and no backpressure.

The number of upper candidates is the sizing parameter ``UPPER_CANDIDATES``
(3 or 5). Section 11 gives the choice.

5 Line buffer
=============

Each lane has three ``fakeram_256x128`` macros, which are single port with
one access per cycle and read data in the cycle after a read. Two of them
hold the previous row's 42-bit state, three pixels to a 126-bit word, with
even words in one macro and odd words in the other (320 words at 960
pixels). The third holds the previous row's 30-bit guide, four pixels to a
word (240 words).

Reads run ahead of the window and writes lag behind the recursion. Each state
macro sees one read and one write in every six pixels, and the guide macro
one of each in every four, in fixed slots counted in pixels. A stall freezes
the schedule. The slots repeat from row to row only if a row holds a whole
number of slot periods, so the strip width must be a multiple of 12. The
first word of a row must be written before the next row reads it, which sets
the lower bound of 48 pixels.

The slots are counted by the column x that moves from the input register
into the window, and are given below.

============  =========  ===========  ==========  ============
Macro         Read slot  Word read    Write slot  Word written
============  =========  ===========  ==========  ============
state even    x mod 6 0  x / 3 + 2    x mod 6 3   x / 3 - 3
state odd     x mod 6 3  x / 3 + 2    x mod 6 0   x / 3 - 3
guide         x mod 4 0  x / 4 + 1    x mod 4 3   x / 4
============  =========  ===========  ==========  ============

A state word is read four pixels before its first use and written 15 pixels
after its read, as its last pixel enters the recursion. A guide word is read
two pixels before its first use. Word 0 is written at x = 9 (state) or x = 3
(guide) and read for the next row at x = W - 6 or W - 4, so a 48-pixel row
keeps a margin. Guide words alternate between two capture banks, so widths
with an odd number of guide words also work.

The kit's model drives its read data unknown in every cycle without an
access. Each read word is therefore captured in the cycle after its read by
an ungated register, and a stall only holds back the next read. The kit's
Liberty for the macro is typical-only, so its arcs carry a 10% derate and
every figure that rests on it is an estimate.

6 Boundary exchange
===================

Lane n runs one row behind lane n - 1. At the end of row r lane n - 1 sends
its last two pixels (state and guide, 72 bits each) east to lane n, which
uses them as the left candidate of its column 0 in row r and as upper
candidates x - 2 and x - 1 in row r + 1. At the start of row r lane n sends
its first two pixels west to lane n - 1, which uses them as upper candidates
x + 1 and x + 2 at its last two columns in row r + 1.

Lane n may not start row r until pixel (r, W - 1) of lane n - 1 is in its
FIFO. Lane n - 1 may not reach column W - 2 of row r + 1 until pixels (r, 0)
and (r, 1) of lane n are in its FIFO. Each wait points to an earlier row of
the other lane, so no wait can close a cycle. At most two rows of two
entries are in flight, which sets the FIFO depth at 4.

On the last row of a pass no lane sends west, and each lane pops its left
neighbour's last pair once its column 0 has used it. Every exchange FIFO is
then empty at the end of a pass. A FIFO that is not empty there sets
EXCHANGE_ERROR, and a core reset empties all of them. Every signal between
lanes is registered at both ends.

7 Passes and framing
====================

The pass sequencer counts passes 1 to 6 and tells the lanes whether a pass
is the first (the seed rule) or the last (the pass-6 word and the confidence
map). A new pass starts once every lane has delivered the last pixel of the
current one. At each pass start a lane drops input beats until it takes one
with ``tuser`` set. A beat that the DMA offers at the first core_clk edge of
a core reset and keeps offering without a handshake is marked, and is taken
and dropped when the port opens at the next pass start, whatever its
``tuser``. A beat held across a core reset therefore cannot shift the next
frame. A misplaced ``tuser`` or ``tlast`` after that sets FRAMING_ERROR, and
the lane keeps its own count.

8 Control and clock domains
===========================

8.1 Configuration crossing
--------------------------

The register file runs on HCLK and the lanes on core_clk, which are
asynchronous. An accepted START copies the configuration registers into
HCLK-side holding registers in the same cycle. The holding registers are not
reset by ``HRESETn`` and cannot reload until the core has taken them, so a
register write or an ``HRESETn`` right after START never tears the copy. A
level request and acknowledge pair through ``sync_cell`` carries the start
to the core, which captures the 182-bit holding bus into its own registers
while the bus is stable. Core state (ready, busy, frame end, errors) returns
through ``sync_cell`` as levels.

8.2 Resets
----------

``HRESETn`` is released in step with HCLK by the SoC, as AHB-Lite assumes,
so the HCLK logic takes it directly as a synchronous reset and serves a
transfer in the first cycle after it rises. It is timed as an HCLK input
under the AHB-Lite budget. ``core_rst_n`` is asynchronous and goes through
``reset_sync``, which raises the core reset as soon as the pin falls and
releases it in step with core_clk. Each domain's side of a crossing is
reset by its own domain, and a reset of one domain reaches the other only
through a synchronizer.

Core registers with a reset, apart from the two stages of ``reset_sync``,
take the core reset synchronously, and all of them are scan flops; ASAP7's
scan flops have no asynchronous reset. Two
groups get the reset's asynchronous assertion in other ways.

* Each ``s_axis<n>_tready`` and ``m_axis<n>_tvalid`` is the ready or valid
  register of its skid buffer (``in_ready_reg``, ``out_valid_reg``) gated
  by the core reset, so the port is 0 as soon as ``core_rst_n`` falls and
  stays 0 until ``reset_sync`` releases the reset in step with core_clk.
  The register clears at a clock edge within the reset and has the whole
  reset to settle, so a reset edge inside its setup window cannot leave a
  port metastable. The skid buffer's own logic reads the gated values, as
  the DMA and the ISP do.
* The six status levels that the HCLK side samples (``ready_core``,
  ``taken_core``, ``frame_core``, ``done_core``, ``exchange_core`` and
  ``framing_core`` in ``config_crossing``) are read there only through
  two-flop synchronizers (``sync_cell``), and otherwise only by core logic
  that is in reset with them. A reset edge inside their setup window can
  make only a synchronizer's first stage metastable, which is what the
  synchronizer is for.

The ``clock_gate`` wrapper ORs its domain's reset into the enable, so every
gated register is clocked while in reset. The core reset therefore leaves
the second stage of ``reset_sync`` as a single-cycle path to the enable of
every clock gate. It passes the reset's buffer tree, the OR of each of the
62 gates, and that gate's enable net, which after the tree feeds every
clone of the gate on the leaves (2,464 clones on F16), and it ends at the
clone's clock gating check. It is the longest path of its kind in the block, because the enable
nets span their lane's stages, and it is timed at the core period without
exception. On F14 it was the worst setup path of the layout, at +8.2 ps at
SS (u_core_reset/second_stage to a leaf clone's ENA). The flow repairs it
with the 10 ps setup margin of every other path and gives it no margin of
its own, so it is signed off like any other single-cycle path.

9 Clocks, modes and budgets
===========================

9.1 Clocks and modes
--------------------

The clocks are given below for both modes.

===========  ================  ================  =======================
Clock        Period (func)     Period (shift)    Setup / hold uncertainty
===========  ================  ================  =======================
core_clk     1.122 ns          10 ns             35 ps / 10 ps
HCLK         2.5 ns            10 ns             75 ps / 10 ps
===========  ================  ================  =======================

The mode ``func`` holds ``scan_en`` and ``test_mode`` at 0 and the mode
``shift`` holds both at 1. Setup is signed off at SS (0.63 V, 100 C) and hold
at SS and FF, with 5% OCV on cells and nets.

9.2 Port budgets
----------------

Port delays count from the mean clock arrival at the registers. The budgets
are given below.

================================  ===========  ============  ==============================
Ports                             Input delay  Output delay  Left for the block at SS
================================  ===========  ============  ==============================
``s_axis*``, ``m_axis*``          505 ps       450 ps        582 ps in, 637 ps out
AHB-Lite, ``HRESETn``, ``irq``    1.25 ns      1.25 ns       1.175 ns each way
================================  ===========  ============  ==============================

The figures left for the block take off the setup uncertainty. Each stream
port meets a skid buffer register at the boundary, so the input budget
covers only a pin-to-register path and the output budget a register-to-pin
path.

9.3 Clock crossings
-------------------

Every signal between the clocks passes ``sync_cell`` or is the holding bus
of the configuration crossing, which is stable while it is captured. These
paths carry a ``set_max_delay`` of one core_clk period without clock
latency and no hold check. The core loads the holding bus on the output of
the request synchronizer's second stage, at least two core_clk periods
after the bus changed, so the bound leaves a full period of margin. The
core reset input carries the same bound to its synchronizer.

10 Floorplan
============

10.1 Outline
------------

The twelve macros are 16.72 x 84 um each (16,854 um2 together), with all
signal pins on one long edge on M4. An upright macro keeps those pins
reachable straight from the channel, so every macro stays upright (R0 or
MY). The die is therefore a portrait rectangle, 1.6 times as tall as it is
wide.

Utilization is the standard-cell area (placed cells and taps, no fill or
decap) over the core area minus the macro footprints. The plan's 7,500 um2
of cells would have asked for 31,300 um2 of core. The first routed design
(run F12) measured 13,394 um2 of cells and taps, clock tree and hold
buffers included, so 52% asks for 25,758 um2 of free area and 42,612 um2
of core. At 1.6:1 that is a core of 163.188 x 261.09 um, on the site and
row grid (3,022 sites, 967 rows), with the macros on 40% of it, and a die
of 167.508 x 265.41 um (44,458 um2). The outline was fixed at RTL freeze
from that cell area. Trial runs before it (F1 to F12) used a core of
155.25 x 248.4 um, sized from the placed area before the tree and hold
buffers.

Once the scan chains were ordered by leaf stage after the tree, the hold
buffers fell by more than half, and the routed base of run F15 measured
12,798 um2 of cells and taps, 49.7% of that outline. The outline was
therefore derived again in the same way: 52% asks for 24,612 um2 of free
area and 41,466 um2 of core, so the core is 160.974 x 257.58 um (2,981
sites, 954 rows) and the die 165.294 x 261.9 um (43,290 um2), within the
die-area limit of 44,460 um2. The state channel of each half loses the 1.1
um by which the half narrows, and the middle band 3.5 um.

Each half of the core holds one lane's three macros (50.16 um), its guide
channel at the core edge and its state channel, whose far side is the
centre line. The two channels share 31.4 um. The state channel holds the
window, the cost stages and the recursion, so it takes 20.4 um and the guide
channel 11.0 um. Every row segment gets a tap at each end, because the
platform uses the tap cell as its end cap, so the narrow guide rows stay
within the tap distance.

10.2 Regions
------------

The regions are listed below from north to south.

================  ========  =====================================================
Region            Height    Contents
================  ========  =====================================================
North band        18 um     register file, crossing, sequencer, reset
                            synchronizers, AHB-Lite, clock and test pins
North macro row   84 um     lane 0 west half, lane 1 east half
Middle band       20 um     clock trunk centre, lane 1 to lane 2 exchange at the
                            east end, overflow of lane logic
South macro row   84 um     lane 3 west half, lane 2 east half
South band        18 um     overflow of lanes 2 and 3
================  ========  =====================================================

Lanes follow a U (0 north-west, 1 north-east, 2 south-east, 3 south-west),
so every pair of neighbours shares an edge. Each quadrant is about 70 um
wide with its three macros facing the lane's own channels. The two state
macros face one channel and the guide macro faces the other, and the
recursion cluster sits at the state macros' write pins. Lanes 0 and 3 take
their inputs straight from the west edge, and lanes 1 and 2 send their
outputs straight to the east edge.

10.3 Pins and layers
--------------------

Stream inputs are on the west edge and stream outputs on the east edge, on
M4, with each lane's pins in the rows nearest its quadrant. Control, clocks,
resets and test ports are on the north edge on M5. Signals use M1 to M7.
Power uses the M1 and M2 rails, M5 straps over the macros, M6 and M7 straps,
and an M8 and M9 mesh that carries no signal.

10.4 Power and IR drop
----------------------

The SoC feeds each rail from bumps on a 50 um pitch, modelled as feed points
on the M9 straps under each bump's 16 um pad. Static IR drop must stay within
3% of the 0.63 V supply (18.9 mV) per rail at SS, with each macro at 2 mW on
top of its Liberty power.

The core grid's vias stop at a halo of 1.0 um beside each macro and 0.54
um above and below it, half the rows' own halo of 1.08 um. With the rows'
halo in the grid too, the top rail of the row under lanes 0 and 1's macros
lay on the halo's edge and got no via from M5 over the macros' width, and
F13's worst VSS drop (3.44%) lay on it.

10.5 Clock tree
---------------

The core clock enters at the middle of the north edge, where a buffer is
placed at the pin after the tree, so that the port's driver sees a short
wire. The tree builder builds one core_clk tree over every register, with
its wire estimate set to the trunk's layers, and the centre line is kept
free for the trunk. Every clock net above the leaf stages is routed on M6
and M7 (12 ohm/um, against 19 to 20 on M4 and M5, where F14's trunk ran
with about 90 ps of wire delay on the path to its latest register). The middle band's centre is 112 um below the pin
and each quadrant centre a further 87 um, 199 um in all. Insertion delay
must stay at or under 350 ps and skew within 80 ps on every register and
macro clock pin at every corner.

Clock gates are not left to the builder, which builds a tree of its own
below each gate in series with the tree above it. The gates are taken out
for the build, with their registers hung on the ungated clock. After the
tree, every leaf net gets one stage in front of its registers, at most
eight registers a stage: a clone of the gate for each gated group and a
buffer for the ungated ones, so every register sees the same number of
stages. Each stage is then moved to the nearby leaf net that brings its
registers nearest one common arrival, and trimmed by threshold and size.
A leaf net takes at most two such stages, so that none runs far from its
driver.

The scan chains are stitched by location at placement, before the stages
exist, so most hops would run between registers on different stages. After
the tree each chain keeps its flops and its ends and is taken one leaf stage
at a time, moving next to the nearest stage, where each ps by which that
stage's clock comes later counts as 1 um, since a later capture clock is
what costs hold. On F14 9,874 of the 12,803 hold buffers after the tree
sat on scan-in paths.

In RVT the tree would take about 440 ps at SS, so the builder uses SLVT
buffers, and the stages start in SLVT. The macros' inputs need 50 ps of
hold, so each macro clock pin gets a buffer of its own fed about 40 ps ahead
of the register leaves, inside the skew window. SLVT cells may be at most
35% of all cells.

The builder's own repair of long clock wires runs after its balance, and
in F12 one of its four buffers made the registers behind it the latest of
the tree. Left out (F13a), it left a cluster net of 362 ps at FF, so it
stays, and the ECO trims the tails (section 10.6). The builder buffers its
own long wires every 60 um, which took the tree stage's mean register
clock arrival on the F13 placement from 321.6 to 310.5 ps.

10.6 Timing closure
-------------------

The routed base is closed by a scripted ECO on its own extraction, in two
rounds, each a flow variant of its own beside the base (closure1 and
closure, whose result is the base's final layout). The extraction is
read once for each corner, so the round sees the clock arrivals and hold
slack that the clock report and sign-off see. A round upsizes the driver of
any clock pin whose slew at TT reaches 55 ps (the limit is 60 ps), moves the
leaf stages at the tails of the register and macro clock arrivals at SS and
FF (late ones one threshold step faster, then one size up, then onto an
earlier leaf net within 20 um; early ones one step slower, then behind a
delay buffer) until the spread is within 70 ps and the latest arrival
within 335 ps or no tail stage can move, repairs pin slew to 97% of the
320 ps limit (and splits the loads of nets that still miss into groups of
twelve behind their own buffers), then setup and hold at every corner with
5 ps of margin. Only new and resized cells are legalized, and every signal
net is then routed again from its guides. A round judges what it adds or
moves without the new wires, so each round starts from the one before's
extraction, and the last round moves clock cells only by threshold, which
the extraction judges exactly, and repairs hold with 10 ps of margin.

Hold is repaired after the tree with 20 ps of margin on the placement
estimate, and after global routing without margin, so that only paths that
miss on the global route's estimate get buffers there.

11 Size
=======

The estimate below is per unit, at five upper candidates.

===============================================  ==============
Unit                                             Cells
===============================================  ==============
Lane datapath, line buffer, exchange             9,500 per lane
Control, crossing, register file                 3,000
Clock tree, scan hold, macro hold, repair        9,000
Total                                            about 50,000
===============================================  ==============

``UPPER_CANDIDATES`` is set within 3 to 5 so that the projected placed
count, with the growth measured on a trial run through clock tree and hold
repair, comes nearest 50,000.

The first synthesis of the flow gave 99,940 cells at five candidates and
81,470 at three. A lane carries about 3,000 flops, because the state and guide
of every candidate are carried through several stages, and each flop with
an enable costs a mux in this library. Both counts lie far above the estimate before
any tree or hold cell, so the parameter is set to 3, the value nearest the
estimate. Function is not trimmed to reach the count. The outline follows
from the measured area, as section 10.1 derives. Run records give the
figures (F1, F2, F4).

12 ECO readiness
================

The second revision makes a pixel with the clip flag set leave with
distance 16383, label 0 and depth 0, under CLIP_ENABLE in CONTROL bit 3,
which the base reserves (interface specification, section 9). The change
is an ECO on the frozen base's routed database, so the base is closed with
room for it.

The flag is carried from the input register to the pick stage, one flop per
stage, each hanging on its stage's gated clock so that the flag stays with
its pixel through stalls. A clipped pixel is then taken as a bubble by the
best stage, which already loads the unreached state and a far left edge for
one. The recursion loop (result distance, sum and compare) therefore gets
no new gate, and the line-buffer write data, the left recursion and the
boundary exchange carry the unreached state without selects of their own.
A select on the recursion's result instead was tried on the F14 layout and
took 25 to 33 ps per lane.

A trial of the change on the routed base, placed and globally routed
(``make eco-trial``), sets the slack that the base must keep. On F14's
layout it took no setup slack on the recursion registers or on the best
stage's state and edge. The base must keep that cost plus 5 ps, that is
5 ps, on those registers and on the line-buffer write data at SS, and
``scripts/recursion_reserve`` fails sign-off below it.

The second revision is laid out in four stages on the base's final
database. ``eco/clip_eco.tcl`` copies the patched netlist's changed cones in,
hangs each new flop on its stage's leaf clock net and in a scan chain
beside a flop of that stage, legalizes only the new cells, moves any new
cell whose M2 pins would lie on the track of a clock wire within the
end-to-end spacing to the nearest free site (``flow/pin_clearance.tcl``;
on F17-ECO3 three new scan flops lay so, and gave two shorts and one
cluster of markers that no route mended), repairs hold on
the new paths and routes every signal net again from its guides while the
clock nets are held as special wires (``eco_route``). One closure round on
that stage's extraction then repairs slew to 90% of the limit, setup, and
hold with 3 ps of margin, with the tree frozen (section 10.6,
``CLOSURE_CLOCK_MOVES = none``): no clock cell changes and every clock net
is held through the reroute, its router patches included. The router does
not hold new wires to every corner and end-of-line rule against clock wires
held as special wires, but it does against routing obstructions. A last
stage (``flow/route_obstructed.tcl``) therefore routes every signal net
again from its guides with each clock net held as obstructions of its
wires, vias and patches, its pins let go, and then fills. Ahead of that
route it extracts the round's routing, splits every signal net with a pin
over 95% of the slew limit at SS into groups of at most 12 loads behind
buffers (``flow/slew_split.tcl``), since the round judges the nets that it
adds without their wires, and checks the pin clearance again, stopping on
a cell that is too close and on a held clock net.
The round picks the port budgets' reference register before it reads the
parasitics, so it can misjudge stream port paths against sign-off, which
picks it on the extracted tree. A last step therefore extracts the routed
database in a session of its own and mends setup at SS by threshold swaps
alone, with the parasitics read ahead of the constraints
(``flow/threshold_swap.tcl``): each endpoint under 12 ps gets SLVT twins of
cells on its worst path, a swap is kept only where hold through the cell at
FF stays at least 5 ps, and cells that the ECO added or resized are tried
before cells of the base, of which at most 8 may change. Pins, places and
wires stay, so only the GDS changes.
``scripts/eco_compare`` then counts the changes against the base (at most
250) and checks that macros, pins, special wires and clock nets are kept.

13 Verification
===============

A bit-exact reference model comes before the RTL, and the case files that
it writes drive the top-level testbench. The testbench is written from the
interface specification by another author than the RTL's. Its runs are
listed in the testbench's own README. Sign-off is the ``signoff`` command on
the block's configuration. The project's own scripts cover the floorplan and
scan targets (among them full scan: every flop outside the reset and
clock-crossing synchronizers is a scan flop on a chain), the scan shift
simulation, the four-state reset simulation and
the clock tree's insertion delay and skew at every corner.

14 Speed grade at 1.0 GHz
=========================

14.1 Scope
----------

The 1.0 GHz grade runs the released function at a core_clk period of
1.000 ns, for the SoC's faster bin. It keeps the released outline, pins,
macro placement and power grid, so that its abstract takes the same place
in the top floorplan, and it is built and signed off beside the two
released revisions, which do not change. Its limits are those of sections
9 and 10 with the values below, which differ from the released ones.

==========================  ======================  ======================
Limit                       Released revisions      1.0 GHz grade
==========================  ======================  ======================
core_clk period (func)      1.122 ns                1.000 ns
Stream input delay          505 ps (45%)            450 ps (45%)
Stream output delay         450 ps (40%)            400 ps (40%)
Crossing bound              1122 ps                 1000 ps
SRAM power for IR drop      2 mW each               2.25 mW each
Die area                    43,290 um2              at most 43,291 um2
==========================  ======================  ======================

Every other limit, from HCLK and the shift mode to insertion delay, skew,
slew, SLVT share, pin sides and layers, is the released one.

14.2 Budgets by path class
--------------------------

Each class budget is the period less the outside delay and the setup
uncertainty, as listed below. Setup time and the clock skew between launch
and capture come out of that budget.

=============================  =======================  =============
Class                          Derivation               Budget at SS
=============================  =======================  =============
Register to register, core     1000 - 35                965 ps
Stream input to register       1000 - 450 - 35          515 ps
Register to stream output      1000 - 400 - 35          565 ps
AHB-Lite, each way             2500 - 1250 - 75         1175 ps
Clock crossings                bound                    1000 ps
=============================  =======================  =============

14.3 Released base at 1.000 ns
------------------------------

The routed base of run F17 was timed at SS with the grade's constraints
(record *S0: released base at 1.000 ns by path class*). The worst setup
slack of each class over the four lanes is given below, beside the
released figure at 1.122 ns.

=======================================  =============  ============  =============
Class                                    At 1.122 ns    At 1.000 ns   Lanes failing
=======================================  =============  ============  =============
Input skid, advance to pop enable        +11.1 ps       -110.9 ps     2
Stream inputs (``tuser`` to skid)        +16.1 ps       -50.9 ps      0, 1, 2, 3
Cost stages (weights to weight pair)     +55.5 ps       -66.5 ps      0, 1, 2, 3
Confidence (distance to slope)           +97.2 ps       -24.8 ps      0, 3
Exchange FIFOs                           +115.4 ps      -6.6 ps       0 (west FIFO)
Output skid                              +90.2 ps       +7.6 ps       none
Recursion (result registers)             +143.0 ps      +21.0 ps      none
Line-buffer writes (macro inputs)        +154.6 ps      +32.6 ps      none
Line-buffer address registers            +176.3 ps      +54.3 ps      none
Other lane registers                     +141.4 ps      +19.4 ps      none
Best stage                               +233.6 ps      +111.6 ps     none
Window stage                             +279.7 ps      +157.7 ps     none
Stream outputs                           +287.7 ps      +215.7 ps     none
Pass sequencer                           +303.7 ps      +181.7 ps     none
Register file (HCLK)                     +374.3 ps      +374.3 ps     none
Line-buffer reads (macro outputs)        +703.2 ps      +581.2 ps     none
Crossings, HCLK to core_clk              +745.9 ps      +623.9 ps     none
=======================================  =============  ============  =============

The recursion keeps +21.0 ps, as its released reserve of 143.0 ps
foretold, so the loop itself needs no change. The failing classes share
two causes. First, their long nets are driven by small repair buffers
(BUFx2 and BUFx3 with 8 to 30 loads and 80 to 160 ps each), because the
released netlist was mapped and repaired against 1.122 ns. Second, the
capture registers of the failing port and skid paths are clocked 23 to
59 ps before the mean arrival that the port budgets count from (226 to
262 ps against 285 ps at SS), which the closure rounds' tail moves left
there within the 80 ps skew window. The stream inputs of lanes 0 and 3 miss
as well as those of lanes 1 and 2, so the path across the die is not the
first cause. Each ``tuser`` bit decides whether the beat is stored, and its
enable reaches all 146 skid data flops of the lane through two buffer
levels.

14.4 Plan of the grade
----------------------

The grade is built in the order below. Each step is judged at placement or
global route before the next, and a step that closes its class ends the
list for that class.

1. The grade is synthesized at 1.000 ns (``ABC_CLOCK_PERIOD_IN_PS``) and
   repaired against the grade's constraints in every stage, which sizes
   the buffer trees of the skid enables, the weights and the distance
   fan-out for the period.
2. The port registers' leaves (input and output skids of every lane) are
   balanced to the mean arrival after the tree, and the window of 50 ps
   (5% of the period) is measured then, before routing. Clocked at the
   mean, the stream input paths gain up to 59 ps. The grade's tree hook
   (``flow/1ghz/cts_post.tcl``) runs the released one and then moves each
   register on a stream or scan port path that lies more than 20 um from
   its leaf stage to the nearest stage of its own kind (a clone of the same
   clock gate, or a leaf buffer) that is at least 10 um nearer and drives
   fewer than eight registers. Only the clock pin changes.
3. The input skids of lanes 1 and 2 and the output skids of lanes 0 and 3
   are placed by region at their pins if the stream classes still miss
   after steps 1 and 2, with the nets across the die on M6 and M7.
4. RTL changes come only where a report shows that placement and sizing
   cannot close a class. Such a change is a patch on a copy of the frozen
   RTL, as the second revision's, and passes the locked testbench,
   equivalence and the reset simulation.

After its two closure rounds the grade takes a last stage of its own on
the routed database (variant ``1ghz_slew``, ``flow/1ghz/slew_route.tcl``),
from which it signs off. The second round judges the nets that its repair
adds without their wires, so the stage reads the round's final extraction
at SS and FF and splits every signal net with a pin over 85% of the slew
limit behind buffers of at most twelve loads each. It then routes every
signal net again, except those that timing or slew leaves little room
(on the worst path of an endpoint under 50 ps of setup at SS or 20 ps of
hold at FF, or over 70% of the slew limit), which keep their wires with
the clock nets. A last step (``flow/1ghz/slew_mend.tcl``) swaps the driver
of any net still over the limit to a faster threshold twin, with no
placement or routing.

The utilization bound of the grade's layout check was fixed from a trial
global route with no overflow, before the first full run (record *S1:
grade through a trial global route*). The trial reached 52.6% of the free
core against the base's 52.1% at the same stage, and F17's closure rounds
added 0.3 points to the base. The bound therefore stays at the released
54%, which leaves the grade's rounds 1.4 points, and section 10.1's outline
stays as it is.

The trial also showed that synthesis alone does not follow the period.
With ``ABC_AREA = 1`` the netlist at 1.000 ns is the same, byte for byte,
as the released one, so step 1 rests on repair. After repair at global
route the flow's own estimate read +10.2 ps at 1.000 ns, against -68.2 ps
on the tree stage before that repair.

14.5 Result
-----------

Step 1 of section 14.4 closed every class (record *S2: 1.0 GHz grade
routed and signed off*). Repair at 1.000 ns in every stage sized the buffer
trees of the skid enables, the weights and the distance fan-out, and the
grade's final layout after its two closure rounds met each class at SS
with the margins below, against the budgets of section 14.2.

=======================================  =============  ============
Class                                    Released base  Grade
                                         at 1.000 ns    (run S2)
=======================================  =============  ============
Input skid, advance to pop enable        -110.9 ps      +37.0 ps
Stream inputs                            -50.9 ps       +25.3 ps
Cost stages (weights to weight pair)     -66.5 ps       +25.7 ps
Confidence (distance to slope)           -24.8 ps       +18.2 ps
Exchange FIFOs                           -6.6 ps        +44.2 ps
Recursion (result registers)             +21.0 ps       +103.3 ps
=======================================  =============  ============

The port registers' window of step 2 was measured after the tree (run S1)
and again on the final layout, at -24.1 to +42.6 ps at SS, inside 50 ps,
with no leaf moved. On the RTL of the core reset repair the tree builder
clustered the scan flop ``u_lane3/window_prior[8]`` 41 um from its gate
clone, and the tree stage read it at +51.6 ps at SS, so the move of step 2
was added to the grade's tree hook (run S3). Steps 3 and 4 were not needed: the skid registers
are placed as in the base, and the grade runs the released RTL with no
patch, and its only exceptions are the released ones, with the crossing
bounds set to one core period. The final utilization is 52.6%
against the bound of 54% fixed in section 14.4.

15 Low-power derivative
=======================

15.1 Scope
----------

The low-power derivative is the released engine for a phone with a tighter
thermal budget. It keeps the base's function, clocks, modes, ports and port
budgets, outline, pins, macro placement and orientation, power grid and
macro clock taps, and every target of sections 9 and 10. Its own limit is
power: at most 80.0 mW at SS on the released workload, 6% below the base's
85.26 mW (run F17), with each SRAM counted at its Liberty power plus 2 mW.

The derivative is built beside the released revisions and the 1.0 GHz
grade, which do not change. Its RTL is the frozen RTL with one patch
applied by make, and its synthesis, layout variants (``lp``,
``lp_closure1``, ``lp_closure``) and stamps are its own. It runs its own
copies of the tree hook and of the closure script, so the shared flow
files stay byte for byte as released. The budgets below bound every step.

=====================================  ==================================================
Budget                                 Limit
=====================================  ==================================================
Power at SS, released workload         at most 80.0 mW
Setup and hold                         met at SS and FF, both modes
Insertion delay                        at most 350 ps at every corner
Skew                                   within 80 ps at every corner
Port registers                         within 56.1 ps (5%) of the mean clock arrival
Clock-pin slew at TT                   at most 60 ps
SLVT share                             at most 35% of cells
Static IR drop                         at most 3% per rail
Utilization of the free core           50 to 54% (cells and taps 12,305 to 13,289 um2)
Die area                               at most 43,291 um2 (the released outline)
=====================================  ==================================================

The free core is 41,463.7 - 12 x 16.72 x 84 = 24,609.9 um2, so the layout
check's band of 52% +/- 2 points allows cells and taps between 12,305 and
13,289 um2, against 12,894.9 um2 in the base. About 590 um2 may go, and
savings that keep area come first.

15.2 Power of the released base
-------------------------------

The base was rebuilt from an empty build (run L0), and its power at SS on
the workload was taken by the sign-off command's power check on the
signed database, after the closure rounds: 85.26 mW, as in run F17. On
the routed database before the rounds the check read 85.12 mW. The signed
figure is given below by group. ``make power-breakdown`` classes every
instance of the check's instance table.

==================================  ========
Group                               mW
==================================  ========
Clock network                       18.41
Registers (sequential)              8.18
Logic (combinational)               3.77
SRAMs, with 2 mW each added         54.90
Internal                            49.93
Switching                           8.94
Leakage                             2.39
Total                               85.26
==================================  ========

The same power is given below by class. The SRAMs are counted with the
2 mW that the power check adds to each.

==============================================  ======  ========
Class                                           Cells   mW
==============================================  ======  ========
SRAMs (Liberty, and 2 mW each added)            12      54.90
Tree buffers, core_clk, levels 1 to 4           12      0.32
Tree buffers, core_clk, levels 5 to 8           496     10.41
Delay buffers of the closure rounds             936     1.28
Leaf clock gates, SLVT                          1,181   2.62
Leaf clock gates, LVT and RVT                   1,283   1.36
Leaf buffers                                    609     2.11
Macro clock taps                                12      0.13
Tree buffers, HCLK                              20      0.18
Registers, lane stages                          9,085   6.00
Registers, line-buffer read capture             1,968   1.62
Registers, line buffer, other                   168     0.17
Registers, configuration crossing               387     0.24
Registers, register file                        206     0.08
Registers, exchange FIFOs                       1,314   0.02
Registers, other                                58      0.05
Logic, lane stages                              51,612  2.43
Logic, line buffer                              9,754   0.76
Logic, register file, FIFOs and crossing        5,292   0.04
Logic, top level (repair buffers)               3,323   0.41
Hold buffers                                    3,632   0.13
==============================================  ======  ========

The core_clk network is given below by tree level and threshold voltage.
Level 1 is the buffer at the clock pin, and the leaf stages that the tree
hook adds sit at levels 7 and 8, below the builder's cluster drivers. The
closure rounds' delay buffers sit at level 7, ahead of early leaf stages.

=====  ======================================  ====  ======  ========
Level  Cells                                   Vt    Cells   mW
=====  ======================================  ====  ======  ========
1-4    trunk buffers                           SLVT  12      0.32
5      cluster drivers (second level)          SLVT  62      1.43
6      cluster drivers (first level)           SLVT  330     6.93
6      macro clock taps                        all   12      0.13
7      cluster drivers                         SLVT  101     2.04
7      delay buffers of the closure rounds     RVT   936     1.28
8      tree buffers below the clusters         SLVT  3       0.01
7, 8   leaf clock gates                        SLVT  1,181   2.62
7      leaf clock gates                        LVT   200     0.28
7, 8   leaf clock gates                        RVT   1,083   1.08
7, 8   leaf buffers                            SLVT  311     1.32
7      leaf buffers                            LVT   40      0.12
7, 8   leaf buffers                            RVT   258     0.67
=====  ======================================  ====  ======  ========

Leakage is given below by threshold voltage.

=====  =======  ========
Vt     Cells    mW
=====  =======  ========
SLVT   4,214    0.56
LVT    37,534   0.17
RVT    158,363  0.12 (with taps, fill and decap)
SRAM   12       1.55
=====  =======  ========

The SRAMs take 54.9 mW. Their model charges every clock edge, with or
without an access, and a compiled memory would not, so gating their clocks
would show a saving that silicon would not give. The macro clocks stay as
released, and the saving must come from the remaining 30.4 mW.

Three findings set the plan. First, the builder drives every cluster of
its two clustering levels with a BUFx24 (or BUFx16f), and these 493
drivers take most of the tree's power. BUFx24's internal power per edge is
about three times BUFx8's, and a cluster spans at most 50 um. Second, the
line buffer's 1,968 read-capture registers load once in four or six
cycles but see every edge, behind 246 leaf buffers. Third, leakage is
small at SS (2.4 mW, 1.5 mW of it in the SRAMs), so threshold swaps in the
logic save little, and the hold buffers take 0.1 mW. The closure rounds'
delay buffers (1.3 mW) come on top of the tree as built, and a derivative
whose arrivals are spread less needs fewer of them.

15.3 Steps
----------

The steps below are planned, largest saving first. Each prediction is
derived from the base's figures of section 15.2. The tree's comes from the
clock power of the base's tree-stage database on clock activity alone
(``make tree-estimate``), as built and with the cluster drivers resized:
19.0 mW as built and 12.8 mW with every driver in BUFx8.

====  ==========================================  ========  ===============  ============  ==================
Step  Change                                      Kind      Predicted        Area          Judged
====  ==========================================  ========  ===============  ============  ==================
1     Cluster drivers in BUFx8 instead of BUFx24  clock     4.5 to 6 mW      -130 um2      after the closure
      and BUFx16f (own tree hook)                                                          rounds
2     Read-capture registers of the line buffer   logic     1.4 to 2.0 mW    -345 um2      after the closure
      and ``config_core`` behind clock gates      and                                      rounds
      (RTL patch, existing gate wrapper)          clock
3     Leaf stages from SLVT to LVT where the      clock     up to 0.5 mW     0             after the closure
      clock arrivals allow                                                                 rounds
====  ==========================================  ========  ===============  ============  ==================

Together steps 1 and 2 would take the base's 85.26 mW to about 79 mW,
before whatever the closure rounds add, and its cells and taps to about
12,420 um2 (50.5%), inside the band but near its floor. Step 1's area is
0.26 um2 for each BUFx24 (0.437 against 0.175 um2 for BUFx8). Step 2's
is the 387 um2 of enable multiplexers that synthesis drops, less about
42 um2 for the gate clones (0.262 um2 each) that take the place of 246
leaf buffers.

Step 1 keeps the trunk above the clusters as built. Each cluster driver
is sized to its load: it moves to BUFx8, and back up to BUFx12f where its
output slew on the tree stage's estimate then passes 40 ps at SS (103 of
the base tree's 493 drivers). The tree-stage arrivals are 166 ps above the
routed ones and cannot show a change in insertion delay of a few tens of
ps, so insertion delay, skew and clock-pin slew are judged by the clock
report after the closure rounds, at SS, FF and TT. The macro clock taps
are chosen after the resize, against the register arrivals that it
leaves, so each macro keeps its clock about 40 ps ahead of the registers.
Hold at the macro inputs is judged at SS and FF by the sign-off command.
What the closure rounds give back (clock cells resized, moved or added) is
counted in the run's table.

Step 2 takes over the load enables of the frozen RTL one for one: 16
gates in the line buffers, each in front of one capture group of one lane
(even and odd state words, guide banks 0 and 1), and one in front of
``config_core``. The line-buffer gates have their reset input tied low, so
they stay shut in reset as their enables were, and their enables are the
pending flags of the cycle after each read. The gate of ``config_core``
has the core reset as its reset input, and the register keeps its reset
and its take enable inside the gated block, so it loads zero in reset and
the holding register only on a take, as before. Every gate takes the scan
enable as the released gates do. The tree hook logs the number of gate
clones that it builds, and the sign-off command times every gate's enable
(gating checks). The
weighted duty of the capture groups in the workload is
(252 / 6 + 240 / 8) / 492 = 0.146, so about 85% of their 1.6 mW goes,
with part of the leaf nets' switching. The tree hook puts a clone of each
gate in front of every group of at most eight registers, as for the
released gates. Synthesis of the patched RTL gives 387 um2 less area than
the base's and 4,248 fewer cells, most of it enable multiplexers.

The HCLK registers (the register file's configuration and the crossing's
holding register) are not gated. Together they take under 0.3 mW, and
the tree hook builds leaf stages for core_clk alone, so gating them would
need a second leaf build for 0.2 mW.

Step 3 is held back until steps 1 and 2 are judged. The leaf clock gates
and buffers are SLVT for insertion delay, and their leakage is 0.5 mW at
SS. Larger leaf groups are not planned: a leaf of 16 registers arrives
about 10 ps later at SS and 7 ps later at FF than one of 8, and the base's
worst FF hold path (+5.8 ps) would miss if its leaf were merged.

15.4 Verification
-----------------

The patched RTL must pass the locked testbench unchanged, on the RTL and
on its netlists, and ``make prove-lp`` proves it sequentially equivalent
to the frozen RTL at the ports with the test pins low (every register and
SRAM shared, induction of depth 1). The derivative's sign-off
configuration names a design file with the patched RTL, so the command's
bench, mutant, coverage, gate-level and equivalence groups run on it, and
it includes the locked limits unchanged, so its goals group fails above
80.0 mW. The own checks run on the derivative's layout: scan shift through
every rebuilt chain, the four-state reset simulation of the patched RTL,
the clock report, the layout check, the recursion reserve, the abstract
comparison with the released base and the equivalence proof. The port
register window is measured after the tree at SS and FF (``make
port-window-lp``), and judged on the final layout by the sign-off
command's clock group.

15.5 Judging
------------

Clock power and skew are set after routing, by the closure rounds, which
in the base added 936 delay buffers ahead of early leaf stages and 142
hold buffers. A step that changes the clock network is therefore judged
after the closure rounds, with the sign-off command's power check on the
routed extraction, and the delay and hold buffers that the rounds add are
counted against it. Hold buffers are never counted as a saving.

The power check needs a routed extraction, and the project has no
estimate with the workload's activity before routing, so every step is
judged after the closure rounds. The tree-stage figures of section 15.3
predict, and judge nothing. The flow's own estimate (171.7 mW for the
base, without the workload) is not used.

The power check simulates the final netlist on the workload and needs the
activity of 95% of its pins, clock pins included, so a gate counts only
where it stops edges in that workload. The SRAMs are charged by the kit's
model in both the base and the derivative, with the same accesses, so
the saving is read on the power outside the SRAMs as well (30.4 mW in the
base), which each record gives beside the total. The figure is the
command's at SS, the corner of the specification's limit.

Each run that decides something is recorded with a before-and-after table
against the signed base: power by group, skew and insertion delay at every
corner, worst hold at FF, the numbers of clock cells, delay buffers and
hold buffers, and the cell area and utilization. The layout check judges
the utilization band on every attempt, and an attempt that falls below
50% is rejected, since no cell is added to reach a size.

15.6 Attempts
-------------

The first attempt carries steps 1 and 2 together, since each is founded
on its own and the instance table separates their classes. Each later
attempt follows from the breakdown of the attempt before. If the power
goal is still missed after three different, well-founded attempts, it
stays open with its best figure and its cause, and the rest is released.
