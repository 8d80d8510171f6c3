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

2 Clocks and resets
===================

The block needs two asynchronous clocks. Their budgets at the boundary are
given below.

==============  ===========  ========================================================
Clock           Frequency    Notes
==============  ===========  ========================================================
``core_clk``    891 MHz      enters at the middle of the north edge; insertion delay
                             at most 350 ps and skew within 80 ps, so the top can
                             balance the DMA and ISP back end to the same figure
``HCLK``        400 MHz      AHB-Lite fabric clock; serves only the north band
==============  ===========  ========================================================

``HRESETn`` must be released in step with HCLK, as AHB-Lite assumes. It is a
synchronous reset inside the block and is timed as an HCLK input.
``core_rst_n`` may be asserted and released at any time. The minimum reset
lengths are those of the interface specification, section 7.2, with both
clocks running.

3 Stream connection
===================

Each lane has its own input and output AXI4-Stream. The DMA must serve the
four inputs independently, because lane ``n`` waits for lane ``n`` - 1 at
each row start and a lane's pipeline drains only with further input of the
same pass. For a backward pass the DMA gives lane ``n`` strip 3 - ``n`` with
rows and columns reversed, and it builds the input words of passes 2 to 6
from the output words of the pass before.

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

Every stream port meets a register at the boundary: ``s_axis*_tready`` and
all ``m_axis*`` outputs leave a register, and ``m_axis*_tready`` drives only
the output register's hold select and a registered copy. ``HRDATA`` is
driven from registers only. ``core_rst_n`` and the test controls carry no
budget.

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
the HCLK flops. The reset and clock-crossing synchronizers are kept out of
the chains. In shift mode ``scan_en`` and ``test_mode`` are both 1 and both
clocks run at 100 MHz. ``test_mode`` also bypasses the core reset
synchronizer, so that the tester controls the core reset directly.

7 Deliverables
==============

Each revision hands over GDS, the netlist, LEF and Liberty abstracts per
corner, SPEF and the SDC of each mode, all built by the block's Makefile.
