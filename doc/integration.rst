.. ==========================================================================
.. integration.rst  Notes for chip integration
.. ==========================================================================

=======================================
Depth completion engine: integration
=======================================

1 Block
=======

``depth_completion`` is a flat hard block with twelve ``fakeram_256x128``
macros inside. It sits between the camera DMA, which streams each pass in
and takes each pass's result back, and the ISP back end, which takes pass 6.
Ports, registers and stream rules are given in *Depth completion engine:
interface*.

The block ships in two revisions. The base is the frozen layout. The eco
revision is made from it by a functional ECO and adds the clip enable
(section 7). Both have the same ports and register map, and the top must
take every view of one revision from that revision's set (section 8).

2 Clocks and resets
===================

2.1 Clocks
----------

The block needs the two asynchronous clocks listed below.

==============  ===========  ========================================================
Clock           Frequency    Notes
==============  ===========  ========================================================
``core_clk``    891 MHz      enters at the middle of the north edge
``HCLK``        400 MHz      AHB-Lite fabric clock, serves only the north band
==============  ===========  ========================================================

2.2 Clock balancing
-------------------

The port budgets of section 4 count from the mean clock arrival at the
block's registers. The top must therefore bring each clock to the block's
pin earlier than to its own registers by the block's mean insertion delay,
so that the DMA, the ISP back end and the block see the clock edge
together. Inside the block the insertion delay is at most 350 ps and the
skew within 80 ps at every corner. The insertion delay of each revision is
given below, in ps, as the minimum, mean and maximum over the register and
macro clock pins at each corner, from the project's clock report on the
revision's final layout.

The base's figures come from the clock report of run F17's sign-off
(commit efbe8eb), and the eco revision's from the clock report of its
sign-off run (run F17-ECO4, a clean clone of commit f61af77).

========  ======  ===============================  ===============================
Revision  Corner  ``core_clk`` min / mean / max    ``HCLK`` min / mean / max
========  ======  ===============================  ===============================
base      SS      259.6 / 285.8 / 334.0            109.2 / 113.2 / 118.7
base      TT      207.0 / 229.4 / 276.7            82.1 / 86.0 / 91.5
base      FF      179.1 / 200.1 / 248.5            68.2 / 72.4 / 78.2
eco       SS      259.7 / 287.0 / 338.7            109.4 / 113.3 / 118.8
eco       TT      207.1 / 230.5 / 280.9            82.2 / 86.1 / 91.6
eco       FF      179.0 / 201.1 / 252.3            68.3 / 72.4 / 78.2
========  ======  ===============================  ===============================

The one-page summary of each signed-off revision gives the same figures
with their run and commit (section 5). They carry the late derate of
1.05 and the ``BUFx2`` driver that the block's SDC puts on the clock ports.
The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the Liberty
views carry neither, so they read lower than the table.

2.3 Resets
----------

``HRESETn`` must be released in step with HCLK, as AHB-Lite assumes. It is a
synchronous reset inside the block and is timed as an HCLK input.
``core_rst_n`` may be asserted and released at any time. Every
``s_axis*_tready`` and ``m_axis*_tvalid`` falls to 0 as soon as
``core_rst_n`` is low, without waiting for a ``core_clk`` edge, and stays 0
until the core reset is released in step with ``core_clk``. Both clocks
must run during either reset, and each reset must stay low for at least the
time given below.

==============  ======================  =========================================
Reset           Minimum low time        What must clear
==============  ======================  =========================================
``HRESETn``     16 HCLK cycles (40 ns)  register file, start handshake on the
                                        HCLK side
``core_rst_n``  the longer of 36        core reset synchronizer, every gated
                core_clk cycles and     stage, start and status handshakes on
                16 HCLK cycles          both sides
==============  ======================  =========================================

3 Stream connection
===================

Each lane has its own input and output AXI4-Stream. The DMA must serve the
four inputs independently, because lane ``n`` waits for lane ``n`` - 1 at
each row start and a lane's pipeline drains only with further input of the
same pass. The four outputs must be served independently too. A consumer
that takes them in the frame's raster order needs a buffer of
3 x ``STRIP_WIDTH`` pixels per lane. For a backward pass the DMA gives lane
``n`` strip 3 - ``n`` with rows and columns reversed, and it builds the
input words of passes 2 to 6 from the output words of the pass before. A
beat that the DMA holds across a core reset is dropped at the next pass
start whatever its ``tuser`` (*Depth completion engine: interface*, section
3.3), so it cannot shift the next frame.

The output word does not carry the clip flag (input bit 73). With the eco
revision the DMA must set the flag in the input word of every pass from the
ISP's own flag for that pixel, as it does the guide, since a pixel is
clipped only on passes whose input word carries it.

4 Port timing
=============

Port delays count from the mean clock arrival at the block's registers. The
block is timed against the budgets below.

================================  ===========  ============  =================
Ports                             Input delay  Output delay  Driver and load
================================  ===========  ============  =================
``s_axis*``, ``m_axis*``          505 ps       450 ps        BUFx2, 5 fF
AHB-Lite, ``HRESETn``, ``irq``    1.25 ns      1.25 ns       BUFx2, 5 fF
================================  ===========  ============  =================

Every stream port meets a register at the boundary: all ``m_axis*`` outputs
leave a register, ``s_axis*_tready`` and ``m_axis*_tvalid`` each leave a
register gated by the core reset (an AND with the inverted output of the
core reset synchronizer), and ``m_axis*_tready`` drives only the output
register's hold select and a registered copy. The core reset's path
through that gate to the two ports is timed against the same output
budget. ``HRDATA`` is driven from registers only. ``core_rst_n`` and the
test controls carry no budget.

5 Physical
==========

Pins are on the die edge by side: stream inputs on the west edge on M4,
stream outputs on the east edge on M4, and control, clocks, resets and test
ports on the north edge on M5. Each lane's stream pins sit in the rows
nearest its quadrant (lane 0 north-west, lane 1 north-east, lane 2
south-east, lane 3 south-west). Signals use M1 to M7. M8 and M9 carry the
block's power mesh, which the top feeds from bumps on a 50 um pitch per rail.
The block's own static IR drop must stay within 3% of the supply with each
macro at 2 mW, and the top's drop adds to it.

6 Test
======

Scan is full with 16 chains. Chains 0 to 14 hold core_clk flops and chain 15
the HCLK flops. Every flop is a scan flop on a chain except the reset and
clock-crossing synchronizers, which are kept out of the chains. In shift
mode ``scan_en`` and ``test_mode`` are both 1 and both clocks run at
100 MHz. ``test_mode`` also bypasses the core reset synchronizer, so that
the tester controls the core reset directly.

7 Clip enable
=============

The eco revision can keep depth out of highlights that the ISP has
clipped. The enable is CLIP_ENABLE, bit 3 of CONTROL, which the base
reserves (it reads 0 there and ignores writes). A frame is processed with
clipping when the CONTROL write that starts it sets bit 3 as well, for
example 0x00000009 with both interrupt enables clear, and the enable then
holds for all six passes. With CLIP_ENABLE at 0 every output word of the
eco revision equals that of the base. The ID register reads the same in
both revisions, so software tells them apart by writing 1 to CLIP_ENABLE
and reading it back. The outcome for a clipped pixel and every collision
case are given in *Depth completion engine: interface*, section 9.

8 Views
=======

8.1 Files
---------

Each revision has its own set of views, built by ``make views-base`` and
``make views-eco`` (``make views`` builds both) into ``views/base`` and
``views/eco`` of the flow's work folder. A set is rebuilt when the content
of the revision's final layout, the view scripts or the constraints
changes, and a read-back check closes it. The files of the base are listed
below. Those of the eco revision are named alike, with ``eco`` in place of
``base``.

======================================  ===========================================================
File                                    Contents
======================================  ===========================================================
``depth_completion_base.gds``           final layout
``depth_completion_base.v``             flat netlist of the final layout, without supply ports
``depth_completion_base.lef``           abstract with the pins, ``VDD`` and ``VSS`` on the M9
                                        straps, and obstructions over the block on M1 to M9
``depth_completion_base_slow.lib``      timing model at SS, func mode
``depth_completion_base_fast.lib``      timing model at FF, func mode
``depth_completion_base_typical.lib``   timing model at TT, func mode
``depth_completion_base_slow.spef``     parasitics for the SS corner
``depth_completion_base_fast.spef``     parasitics for the FF corner
``depth_completion_base_typical.spef``  parasitics for the TT corner
``depth_completion_base_func.sdc``      constraints of func mode, flattened
``depth_completion_base_shift.sdc``     constraints of shift mode, flattened
======================================  ===========================================================

The pins are placed from each layout's own placement. Every layout of
the present RTL (the base, the clip revision on it, and the 1.0 GHz
grade) has the same outline, and each port keeps its edge and layer, but
the pins lie elsewhere along their edges than in the base of release 1.0
(up to 41.7 um away, half of them more than 1.8 um, and not in the same
order). A top floorplan takes the abstract of the release that it
integrates.

8.2 Corners
-----------

The corners are given below. Setup is signed off at SS and hold at SS and
FF.

=========  ====================  =======  ===========  ================================
Corner     Standard cells        Supply   Temperature  ``fakeram_256x128``
=========  ====================  =======  ===========  ================================
slow       ASAP7 SS              0.63 V   100 C        typical view, 10% derate
fast       ASAP7 FF              0.77 V   0 C          typical view, 10% derate
typical    ASAP7 TT              0.70 V   25 C         typical view, 10% derate
=========  ====================  =======  ===========  ================================

8.3 Timing models
-----------------

Each Liberty file is written by OpenROAD's ``write_timing_model`` in a
session with its own corner alone, since a second corner's delays leak into
the model. The session reads the func SDC of section 8.5 without its
``set_driving_cell`` lines, because the model would otherwise count the
clock port's driver into every arc, and the top would then read hold
better than flat timing does. The cell is ``depth_completion`` in the library
``depth_completion_base_slow`` and so on, with times in ps and capacitance
in fF.

The models hold setup and hold arcs for every data input, clock-to-output
arcs for every output that a register drives, and the clock tree path arcs
of section 2.2. The block's OCV derates do not enter the arcs (the models
come out the same with and without them). ``scan_en`` and ``test_mode`` are
held at 0 by case analysis in func mode and carry no arcs, so shift timing
at the top needs the netlist and SPEF. ``VDD`` and ``VSS`` appear as input
pins without arcs.

8.4 Parasitics
--------------

The flow extracts the final layout with OpenRCX and the platform's rules
file, which holds a single corner. The three SPEF files of a revision are
therefore the same extraction, and only the standard-cell views differ
between corners. The block's sign-off reads its three corners from one
extraction in the same way.

8.5 Constraints
---------------

Each SDC file is written by OpenSTA's ``write_sdc`` on the final layout
after reading the mode's constraints, with all three corners and their
parasitics loaded. It is flat and needs no other file. The input and output
delays name a ``-reference_pin``, the register clock pin nearest the mean
clock arrival at every corner, so that the budgets count from the mean
arrival as in section 4. The file is meant for timing the block alone with
its netlist and SPEF. Times are in ps and capacitance in fF.

9 1.0 GHz grade
===============

9.1 What differs
----------------

The 1.0 GHz grade is the base's function on a layout of its own, for the
SoC's faster bin. Its outline, pins, macro placement and power grid are
the base's, so its abstract takes the base's place in the top floorplan
unchanged: the grade's final layout has the base's die and core and the
same 671 ports with the same 701 pin shapes (the grade's abstract
comparison in run S2). The register map, the stream rules and the scan
chains are the base's. What the top must change is listed below.

==============================  ======================  ======================
Item                            Base                    1.0 GHz grade
==============================  ======================  ======================
``core_clk``                    891 MHz (1.122 ns)      1.0 GHz (1.000 ns)
Stream input delay              505 ps                  450 ps
Stream output delay             450 ps                  400 ps
Scan chains 0 to 14, in / out   505 / 450 ps            450 / 400 ps
``HCLK``, AHB-Lite budgets      400 MHz, 1.25 ns        the same
Power on the workload (SS)      85.26 mW (run F17)      95.41 mW (run S2)
==============================  ======================  ======================

9.2 Clock balancing
-------------------

The insertion delay of the grade, in ps, from the project's clock report
in the grade's sign-off run S2 (commit bafb866), is given below in the
manner of section 2.2. The one-page summary of the grade carries the same
figures.

========  ===============================  ===============================
Corner    ``core_clk`` min / mean / max    ``HCLK`` min / mean / max
========  ===============================  ===============================
SS        247.9 / 272.9 / 317.0            110.4 / 113.9 / 119.8
TT        195.0 / 220.7 / 259.6            83.0 / 86.5 / 92.4
FF        167.5 / 193.9 / 230.7            68.9 / 72.7 / 78.9
========  ===============================  ===============================

9.3 Views
---------

``make views-1ghz`` builds the grade's set into ``views/1ghz`` of the
flow's work folder, as section 8 describes, with ``1ghz`` in place of
``base`` in every name (``depth_completion_1ghz.lef``,
``depth_completion_1ghz_slow.lib`` and so on). The timing models and the
constraints are written with the grade's constraints, so they carry the
1.000 ns period and the budgets of section 9.1. A top must take every view
of the grade from this set and never mix it with the base's.
