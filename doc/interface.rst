.. ==========================================================================
.. interface.rst  Ports, registers and stream behaviour of depth_completion
.. ==========================================================================

==========================================
Depth completion engine: interface
==========================================

1 Overview
==========

The engine ``depth_completion`` fills a sparse dToF depth map out to a dense
one, guided by the camera's YCbCr image. The frame is cut into four column
strips, and each strip has its own lane with one input and one output
AXI4-Stream. A frame is processed in six passes. The camera DMA streams each
pass in and takes each pass's result back, and the engine itself keeps only
the previous row of each strip. Software configures the engine and starts
each frame over AHB-Lite.

The block ships in two revisions with the same ports and register map. The
second revision can keep depth out of the highlights that the ISP has
clipped (section 9), and gives the results of the base when that function
is disabled.

This document defines everything that can be seen at the ports: port
functions, word formats, the register map, the computed values, the
behaviour under each reset, and the outcome wherever two requests meet on one
register or resource. A testbench written from it alone must be able to judge
every output.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below. Stream ports are repeated for each lane
``n`` = 0 to 3.

=========================  =====  ======  ========  ==========================================
Port                       Dir    Width   Clock     Function
=========================  =====  ======  ========  ==========================================
``core_clk``               in     1       --        core clock, 891 MHz
``core_rst_n``             in     1       async     core reset, active low
``HCLK``                   in     1       --        register interface clock, 400 MHz
``HRESETn``                in     1       HCLK      register interface reset, active low,
                                                    released in step with HCLK
``s_axis<n>_tdata``        in     80      core_clk  input pixel word (section 3.1)
``s_axis<n>_tvalid``       in     1       core_clk  input word valid
``s_axis<n>_tready``       out    1       core_clk  input word accepted
``s_axis<n>_tlast``        in     1       core_clk  last pixel of a row
``s_axis<n>_tuser``        in     1       core_clk  first pixel of a pass
``m_axis<n>_tdata``        out    48      core_clk  output pixel word (section 3.2)
``m_axis<n>_tvalid``       out    1       core_clk  output word valid
``m_axis<n>_tready``       in     1       core_clk  output word taken
``m_axis<n>_tlast``        out    1       core_clk  last pixel of a row
``m_axis<n>_tuser``        out    1       core_clk  first pixel of a pass
``HSEL``                   in     1       HCLK      slave select
``HADDR``                  in     12      HCLK      byte address
``HTRANS``                 in     2       HCLK      transfer type
``HWRITE``                 in     1       HCLK      write
``HSIZE``                  in     3       HCLK      transfer size
``HWDATA``                 in     32      HCLK      write data
``HREADY``                 in     1       HCLK      previous transfer complete
``HRDATA``                 out    32      HCLK      read data
``HREADYOUT``              out    1       HCLK      transfer done, always 1
``HRESP``                  out    1       HCLK      response, always 0 (OKAY)
``irq``                    out    1       HCLK      interrupt, level, active high
``scan_en``                in     1       both      scan shift enable
``test_mode``              in     1       both      test mode
``scan_in``                in     16      both      scan chain inputs
``scan_out``               out    16      both      scan chain outputs
=========================  =====  ======  ========  ==========================================

In functional use ``scan_en`` and ``test_mode`` are held at 0 and
``scan_in`` is don't-care. The scan chains are stitched after synthesis,
so ``scan_out`` is driven low by the RTL.

2.2 Parameter
-------------

The top has one parameter, which is fixed for a given netlist.

====================  =======  ==========================================================
Parameter             Value    Meaning
====================  =======  ==========================================================
``UPPER_CANDIDATES``  3        candidates taken from the row above, centred on the pixel
                               (3 or 5)
====================  =======  ==========================================================

3 Stream words
==============

3.1 Input word
--------------

Each input beat carries one pixel. The fields of ``s_axis<n>_tdata`` are as
follows.

=========  ========  ===================================================
Bits       Field     Meaning
=========  ========  ===================================================
[9:0]      Y         guide luma
[19:10]    Cb        guide blue difference
[29:20]    Cr        guide red difference
[43:30]    distance  prior geodesic distance
[55:44]    label     prior seed label
[71:56]    depth     prior depth
[72]       seed      this pixel is a dToF sample (first pass only)
[73]       clip      the ISP clipped this pixel (section 9)
[79:74]    --        reserved, ignored
=========  ========  ===================================================

On the first pass of a frame, a pixel with ``seed`` set enters with distance
0 and the label and depth of its word, and every other pixel enters with
distance 16383, label 0 and depth 0, whatever its word holds. On passes 2 to
6 the distance, label and depth of the word are taken as the pixel's prior
state, and ``seed`` is ignored. The DMA builds each later pass's words from
the previous pass's output words (section 3.2), whose bits [41:0] map to
input bits [71:30] unchanged.

3.2 Output word
---------------

Each output beat carries one pixel, in the order in which the lane took it.
Passes 1 to 5 return the full state. Pass 6 returns the result for the ISP
back end.

=========  ==========  ==========  ==========================================
Bits       Passes 1-5  Pass 6      Meaning
=========  ==========  ==========  ==========================================
[13:0]     distance    --          geodesic distance
[25:14]    label       --          label of the winning seed
[41:26]    depth       --          depth of the winning seed
[15:0]     --          depth       depth of the winning seed
[27:16]    --          label       label of the winning seed
[35:28]    --          confidence  confidence, 255 is best
others     0           0           zero
=========  ==========  ==========  ==========================================

3.3 Framing
-----------

A strip is ``STRIP_WIDTH`` pixels wide and ``ROW_COUNT`` rows high, and each
lane takes and gives its pixels in raster order, row by row, left to right.

* ``tuser`` is 1 on pixel (0, 0) of every pass and 0 on every other pixel, at
  both the input and the output.
* ``tlast`` is 1 on the last pixel of every row (column ``STRIP_WIDTH`` - 1)
  and 0 on every other pixel, at both the input and the output.
* At the start of every pass each lane accepts and drops input beats until it
  takes one with ``tuser`` set, which is then pixel (0, 0). A beat that the
  DMA offers at the first ``core_clk`` edge of a core reset and keeps offering
  without a handshake until the port opens is taken and dropped at the next
  pass start as well, whatever its ``tuser``, so that a beat held across a
  core reset cannot shift the next frame. Dropped beats are not reported.
* After pixel (0, 0) the lane places every beat by its own row and column
  count. A beat whose ``tuser`` or ``tlast`` disagrees with that count sets
  ``FRAMING_ERROR`` and is processed at its counted place.
* Every input ``tready`` and output ``tvalid`` is 0 from the moment
  ``core_rst_n`` is low until the core reset ends (section 7.1). An input's
  ``tready`` is also 0 outside a frame and between the end of a lane's part
  of one pass and the start of the next pass.
* An output holds ``tdata``, ``tlast`` and ``tuser`` stable while ``tvalid``
  is 1 and ``tready`` is 0, as AXI4-Stream requires.
* A ``tuser`` at any pixel but (0, 0), and a ``tlast`` on pixel (0, 0) of a
  strip wider than one pixel, set FRAMING_ERROR.

A lane's pipeline moves only when a new pixel comes in. At most 11 later
input beats of the same lane and pass are taken while a pixel is not yet
valid at its output. Only the end of a pass drains without further input,
and with free outputs the last pixels of a pass leave within 64 core_clk
cycles of the pass's last input beat on any lane. The DMA must therefore
keep each lane's input flowing and must not make it wait on that pass's
output. Lane ``n`` takes at most three beats of row r before lane ``n`` - 1
has taken the first pixels of row r + 1 (or has ended its pass), so the four
inputs must be served independently. The four outputs must be served
independently too. A consumer that takes them in the frame's raster order
needs a buffer of 3 x ``STRIP_WIDTH`` pixels per lane.

3.4 Passes and directions
-------------------------

The DMA makes each backward pass a forward one by turning the frame through
180 degrees: lane ``n`` is given strip 3 - ``n``, with rows and columns
reversed. The engine never knows the direction. Passes 1, 3 and 5 are
backward and passes 2, 4 and 6 are forward, so pass 6 leaves in raster order.

The next pass starts once every lane has delivered the last pixel of the
current pass at its output. Input ``tready`` of the next pass rises no
earlier than the edge after that pixel and within 16 core_clk cycles of it,
so beats that the DMA offers early wait. A frame ends when every lane has
delivered the last pixel of pass 6. BUSY falls and DONE rises on the same
HCLK edge, so the first STATUS read that shows BUSY 0 also shows DONE.

DONE, BUSY, FRAMING_ERROR, EXCHANGE_ERROR and CORE_READY change within 32
HCLK cycles of their event (the last output pixel of pass 6, the misplaced
beat, the pass end, the rise of ``core_rst_n``).

4 Computed values
=================

4.1 One pass
------------

Within one pass the four strips form one frame of ``4 x STRIP_WIDTH``
columns and ``ROW_COUNT`` rows, in the orientation in which the DMA streams
it. Column ``c`` of that frame is column ``c mod STRIP_WIDTH`` of lane
``c / STRIP_WIDTH``. Every pixel ``p`` = (r, c) is computed from pixels
that come before it in raster order of the whole frame, as below. The lanes
exchange boundary pixels so that the result is exactly that of a single
raster over the whole frame.

All distances are 14-bit and saturate: ``sat(v) = min(v, 16383)``.
The edge cost between pixel ``p`` and neighbour ``q`` at spatial step ``s`` is::

    colour(p, q) = (W_Y * |Y_p - Y_q| + W_C * (|Cb_p - Cb_q| + |Cr_p - Cr_q|)) >> 2
    edge(p, q, s) = colour(p, q) + STEP_s

with ``W_Y`` and ``W_C`` from register WEIGHTS and the steps from register
STEPS. The step is ``STEP_AXIAL`` for the left neighbour and the pixel
straight above, ``STEP_DIAGONAL`` for the upper pixels one column off, and
``STEP_KNIGHT`` for the upper pixels two columns off.

The candidates of ``p`` are taken in this order, each with a cost, a label
and a depth:

1. its own prior state (section 3.1), at cost equal to its distance;
2. the pixels (r - 1, c + k) for k = -K to +K, with K = 2 when
   ``UPPER_CANDIDATES`` is 5 and K = 1 when it is 3, at cost
   ``sat(D(q) + edge(p, q, s))``.

Here ``D(q)`` is the distance computed for ``q`` earlier in this pass. An
upper pixel that lies above row 0 or outside the frame's columns costs 16383
and has label 0 and depth 0. The best upper candidate is the first candidate
in the list above with the lowest cost.

The left candidate is ``q`` = (r, c - 1) at cost ``sat(D(q) + edge(p, q,
axial))``, or 16383 with label 0 and depth 0 at column 0 of the frame. The
pixel's result is the left candidate if its cost is strictly less than the
best upper candidate's, and the best upper candidate otherwise: its distance
is that candidate's cost, and its label and depth are that candidate's.

4.2 Confidence
--------------

On pass 6 the distance ``d`` of each pixel is mapped to an 8-bit confidence
through 16 points ``P0`` to ``P15`` (registers CONFIDENCE0 to CONFIDENCE3),
which lie at distances ``1024 i``::

    d <  15360:  i = d >> 10,  f = d & 1023
                 confidence = (1024 P_i + (P_(i+1) - P_i) f) >> 10
    d >= 15360:  confidence = P15

The sum inside the brackets is never negative, so the shift is an exact floor.

4.3 Reference model
-------------------

The reference model of the project computes these values for any frame. It
is the arbiter where this text and a netlist disagree.

5 Registers
===========

5.1 Register map
----------------

Registers are 32 bits wide at word addresses. The map is given below.
Addresses that are not listed read 0 and ignore writes.

========  ===============  ======  ===========  =====================================
Offset    Name             Access  Reset        Contents
========  ===============  ======  ===========  =====================================
0x000     CONTROL          RW      0x00000000   start, interrupt and clip enables
0x004     STATUS           RO/W1C  0x00000000   state and sticky events (see below)
0x008     WEIGHTS          RW      0x00000102   colour weights
0x00C     STEPS            RW      0x00241710   spatial steps
0x010     GEOMETRY         RW      0x087003C0   strip width and row count
0x020     CONFIDENCE0      RW      0xCCDDEEFF   points 0 to 3
0x024     CONFIDENCE1      RW      0x8899AABB   points 4 to 7
0x028     CONFIDENCE2      RW      0x44556677   points 8 to 11
0x02C     CONFIDENCE3      RW      0x00112233   points 12 to 15
0x03C     ID               RO      0x44430100   block identification
========  ===============  ======  ===========  =====================================

CORE_READY is not reset by ``HRESETn``, and shows the core's reset state at
all times. The reset value of STATUS holds for its other bits.

5.2 Fields
----------

The fields of each register are listed below. Bits that are not listed are
reserved: they read 0 and ignore writes.

===========  =========  ==================  ======  ===============================================
Register     Bits       Field               Access  Function
===========  =========  ==================  ======  ===============================================
CONTROL      0          START               W       1 starts a frame (section 6.1), reads 0
CONTROL      1          DONE_IRQ_ENABLE     RW      DONE drives ``irq``
CONTROL      2          ERROR_IRQ_ENABLE    RW      any error bit drives ``irq``
CONTROL      3          CLIP_ENABLE         RW      clipped pixels leave unreached (section 9.2),
                                                    reserved in the base
STATUS       0          BUSY                RO      a frame is pending or running
STATUS       1          DONE                W1C     a frame started here has ended
STATUS       2          CORE_READY          RO      the core is out of reset
STATUS       8          START_IGNORED       W1C     START came while busy or in core reset
STATUS       9          ABORTED             W1C     a core reset ended a running frame
STATUS       10         EXCHANGE_ERROR      W1C     a lane exchange FIFO was not empty at a pass end
STATUS       11         FRAMING_ERROR       W1C     an input ``tuser`` or ``tlast`` was misplaced
STATUS       12         GEOMETRY_ERROR      W1C     START was refused for an illegal GEOMETRY
WEIGHTS      [3:0]      LUMA_WEIGHT         RW      ``W_Y``
WEIGHTS      [11:8]     CHROMA_WEIGHT       RW      ``W_C``
STEPS        [7:0]      STEP_AXIAL          RW      step to the left and upper neighbours
STEPS        [15:8]     STEP_DIAGONAL       RW      step to upper neighbours one column off
STEPS        [23:16]    STEP_KNIGHT         RW      step to upper neighbours two columns off
GEOMETRY     [9:0]      STRIP_WIDTH         RW      pixels per lane row
GEOMETRY     [27:16]    ROW_COUNT           RW      rows per pass
CONFIDENCEk  [8j+7:8j]  POINT(4k+j)         RW      confidence point ``P(4k+j)``
===========  =========  ==================  ======  ===============================================

The error bits are START_IGNORED, ABORTED, EXCHANGE_ERROR, FRAMING_ERROR
and GEOMETRY_ERROR. The interrupt is::

    irq = (DONE and DONE_IRQ_ENABLE) or (any error bit and ERROR_IRQ_ENABLE)

A geometry is legal when ``STRIP_WIDTH`` is a multiple of 12 from 48 to 960
and ``ROW_COUNT`` is at least 1. Widths must be multiples of 12 because each
line-buffer memory word holds three state pixels or four guide pixels, and
reads and writes of each memory keep to fixed slots only when a row is a
whole number of slot cycles. The lower bound keeps the first word of a row
written before the next row reads it.

5.3 Bus behaviour
-----------------

The slave has zero wait states: ``HREADYOUT`` is always 1 and ``HRESP`` is
always OKAY. A transfer is taken when ``HSEL``, ``HREADY`` and ``HTRANS[1]``
are 1 in its address phase. IDLE and BUSY transfers do nothing. Byte and
halfword writes change only the bytes that ``HADDR[1:0]`` and ``HSIZE``
select, and a size above a word is taken as a word. The whole 12-bit address
is decoded, so no register has an alias. Reads return the whole word, and
HRDATA is 0 outside read data phases. A read that directly follows a write to
the same register returns the value that the write left in the register. A
W1C bit that hardware sets in the same cycle as a write of 1 clears it stays
set.

6 Frames and collisions
=======================

6.1 Starting a frame
--------------------

A write of 1 to START is taken as follows.

* If BUSY is 0, CORE_READY is 1 and GEOMETRY is legal, the configuration
  registers (WEIGHTS, STEPS, GEOMETRY, CONFIDENCE0 to CONFIDENCE3) are copied
  in the same cycle, BUSY reads 1 from the next transfer on, and the frame
  runs with the copy. The copy cannot change until the core has taken it.
* If BUSY is 1 or CORE_READY is 0, nothing starts and START_IGNORED is set,
  whatever GEOMETRY holds.
* If BUSY is 0 and CORE_READY is 1 but GEOMETRY is illegal, nothing starts
  and GEOMETRY_ERROR is set.

START_IGNORED and GEOMETRY_ERROR read 1 from the transfer after the START
write on. BUSY returns to 0 when the frame ends or is aborted. DONE is set
when a frame started after the last ``HRESETn`` ends.

6.2 Collisions
--------------

The outcome of each case in which two requests meet is given below.

+----------------------------------------------+----------------------------------------------------------+
| Case                                         | Outcome                                                  |
+==============================================+==========================================================+
| write to a configuration register while BUSY | the register reads the new value at once, the running    |
|                                              | frame keeps its copy, and the value applies from the     |
|                                              | next START                                               |
+----------------------------------------------+----------------------------------------------------------+
| write to a configuration register in the     | as above: it applies from the next START                 |
| cycle after START                            |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| START while BUSY                             | ignored, START_IGNORED set                               |
+----------------------------------------------+----------------------------------------------------------+
| START while CORE_READY is 0                  | ignored, START_IGNORED set                               |
+----------------------------------------------+----------------------------------------------------------+
| START written while ``core_rst_n`` is low    | START_IGNORED or ABORTED, never both, and no frame runs  |
| and CORE_READY still reads 1                 | after the release                                        |
+----------------------------------------------+----------------------------------------------------------+
| START with an illegal GEOMETRY               | refused, GEOMETRY_ERROR set                              |
+----------------------------------------------+----------------------------------------------------------+
| W1C write in the cycle in which hardware     | the bit stays set                                        |
| sets the same bit                            |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| ``core_rst_n`` low during a frame            | the frame stops, the streams drop ``tready`` and         |
|                                              | ``tvalid`` at once, BUSY clears and ABORTED is set       |
|                                              | within 16 HCLK cycles of the first HCLK edge after       |
|                                              | ``core_rst_n`` falls, and DONE is not set                |
+----------------------------------------------+----------------------------------------------------------+
| ``core_rst_n`` falling within 8 ns after a   | FRAMING_ERROR may be lost, and ABORTED is set            |
| misplaced beat is taken                      |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| ``HRESETn`` low during a frame               | every register takes its reset value, and the core       |
|                                              | finishes the frame with its copy. BUSY reads 1 until it  |
|                                              | ends, and neither its DONE nor its errors are reported   |
+----------------------------------------------+----------------------------------------------------------+
| ``HRESETn`` after the last output pixel but  | DONE is not set                                          |
| before DONE reaches STATUS                   |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| ``HRESETn`` first sampled low at one of the  | the frame runs with the whole copy taken at START, or    |
| 4 HCLK edges after the edge that ends the    | does not start. Either may happen, never a mix of old    |
| START write's data phase                     | and new                                                  |
+----------------------------------------------+----------------------------------------------------------+
| both resets together                         | every register and the core take their reset state, and  |
|                                              | no status bit is set                                     |
+----------------------------------------------+----------------------------------------------------------+
| AHB-Lite transfer while ``HRESETn`` is low   | ignored, with ``HREADYOUT`` 1 and OKAY. ``HRDATA`` is 0  |
|                                              | when both phases fall inside the reset                   |
+----------------------------------------------+----------------------------------------------------------+
| AHB-Lite transfer while ``core_rst_n`` is    | served normally, and CORE_READY reads 0                  |
| low                                          |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| input beat that the DMA offers at the first  | taken and dropped at the next pass start, whatever its   |
| core_clk edge of a core reset and keeps      | ``tuser``                                                |
| offering without a handshake until the port  |                                                          |
| opens                                        |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| input beat first offered after that edge     | dropped at the next pass start unless it carries         |
|                                              | ``tuser``                                                |
+----------------------------------------------+----------------------------------------------------------+
| ``core_rst_n`` falling within 2 core_clk     | START_IGNORED or ABORTED, never both                     |
| cycles before the core takes a START         |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| ``core_rst_n`` after the last output pixel   | DONE or ABORTED, never both, and DONE once a read has    |
| but before the frame end reaches STATUS      | shown BUSY 0                                             |
+----------------------------------------------+----------------------------------------------------------+

7 Resets
========

7.1 Each reset alone
--------------------

``HRESETn`` is a synchronous reset of the HCLK logic. A transfer may be
started in the first HCLK cycle after it rises, and a START written then is
taken as section 6.1 gives. It does not reset the core, which carries on as
section 6.2 states.

``core_rst_n`` is asynchronous and is synchronized to ``core_clk`` inside
the engine. Every input ``tready`` and output ``tvalid`` is 0 from the moment
``core_rst_n`` is low until its synchronized copy is released in step with
``core_clk``. While either is low, the lanes, line buffers and exchange FIFOs
are emptied. CORE_READY reads 0 within 16 HCLK cycles of the first HCLK edge
after ``core_rst_n`` falls, and returns to 1 within the bound of section
3.4. The register file keeps its contents.

7.2 Minimum lengths
-------------------

Both clocks must run during either reset. The minimum lengths below are long
enough to clear the synchronizers, the gated pipeline stages and a crossing
handshake in flight.

==============  ======================  =========================================
Reset           Minimum low time        What must clear
==============  ======================  =========================================
``HRESETn``     16 HCLK cycles (40 ns)  register file, start handshake on the HCLK side
``core_rst_n``  the longer of 36        core reset synchronizer, every gated stage,
                core_clk cycles and     start and status handshakes on both sides
                16 HCLK cycles
==============  ======================  =========================================

8 Throughput
============

Each lane takes one pixel per core clock cycle while its input is valid and
its output is not blocked. Lane ``n`` starts each row once lane ``n`` - 1 has
finished that row, so lane ``n`` runs about one row behind lane ``n`` - 1.
With full-width strips and no backpressure, each lane accepts at least 990
pixels in every 1000 cycles from its first pixel of a pass to its last.

9 Second revision
=================

9.1 Clipped pixels
------------------

The ISP sets the clip flag (input bit 73) on pixels whose colour it has
clipped, such as blown highlights. In the second revision a pixel is
clipped on a pass when the frame was started with CLIP_ENABLE set and the
pixel's input word of that pass carries the flag. The base ignores the
flag, and so does the second revision while CLIP_ENABLE is 0, in which case
every output word is that of the base.

A clipped pixel takes the unreached state as its result, whatever its
candidates hold. Its outcome on every pass is given below.

===========================================  ==============================================
Item                                         Outcome for a clipped pixel
===========================================  ==============================================
output word, passes 1 to 5                   distance 16383, label 0, depth 0
output word, pass 6                          depth 0, label 0, confidence ``P15`` (the
                                             confidence of distance 16383)
state kept for the row below                 distance 16383, label 0, depth 0, with the
                                             pixel's own guide
state carried to the next pixel of the row   distance 16383, label 0, depth 0
state sent to a neighbouring lane            distance 16383, label 0, depth 0, with the
                                             pixel's own guide
own prior state, upper and left candidates   not used
``seed`` on pass 1                           not used, so a sample on a clipped pixel is
                                             dropped and its label appears nowhere
===========================================  ==============================================

In the terms of section 4.1 the pixel's result is (16383, 0, 0) in place of
the chosen candidate. Every candidate that another pixel takes from a
clipped pixel, upper or left, costs ``sat(16383 + edge) = 16383``. Such a
candidate never wins, because the pixel's own prior comes first in the list
at a cost of at most 16383, and the left candidate must be strictly cheaper.
Depth therefore reaches a pixel beyond a highlight only along a path around
it. The lanes exchange clipped pixels like any others, so a highlight
across a strip boundary gives the result of a single raster.

The flag is taken from each pass's own input word. The DMA must therefore
keep it with the pixel on every pass, as it keeps the guide, and a pixel
that carries the flag on some passes only is clipped on those passes alone.

9.2 Clip enable
---------------

CLIP_ENABLE is bit 3 of CONTROL. It is cleared by ``HRESETn``, reads back as
written, and in the base reads 0 and ignores writes. Every write that
covers the low byte of CONTROL loads it from bit 3, START writes included,
as it loads the interrupt enables. The copy that an accepted START takes
(section 6.1) includes CLIP_ENABLE as that same write leaves it, and passes
to the core with the rest of the configuration. A frame is therefore
processed with clipping exactly when its START write sets bit 3 as well
(0x00000009 with both interrupt enables clear), and the enable holds for
all six passes.

The outcome of each case in which a write to CLIP_ENABLE meets a frame is
given below.

+----------------------------------------------+----------------------------------------------------------+
| Case                                         | Outcome                                                  |
+==============================================+==========================================================+
| write to CONTROL while BUSY                  | CLIP_ENABLE reads the new value at once, the running     |
|                                              | frame keeps its copy, and the next frame runs with the   |
|                                              | value of its own START write                             |
+----------------------------------------------+----------------------------------------------------------+
| START ignored or refused                     | CLIP_ENABLE takes bit 3 of the write, and no frame       |
|                                              | starts                                                   |
+----------------------------------------------+----------------------------------------------------------+
| ``HRESETn`` low during a frame               | CLIP_ENABLE reads 0, and the core finishes the frame     |
|                                              | with its copy                                            |
+----------------------------------------------+----------------------------------------------------------+
| ``HRESETn`` first sampled low at one of the  | the frame runs with the whole copy, CLIP_ENABLE          |
| 4 HCLK edges after the edge that ends the    | included, or does not start                              |
| START write's data phase                     |                                                          |
+----------------------------------------------+----------------------------------------------------------+

The ID register reads the same value in both revisions. Software can tell
them apart by writing 1 to CLIP_ENABLE and reading it back.
