.. ==========================================================================
.. f2_three_candidates.rst  Synthesis and floorplan at three candidates
.. ==========================================================================

============================================
F2 and F3: three candidates, new outline
============================================

1 Synthesis (F2)
================

With ``UPPER_CANDIDATES`` = 3 the flow synthesis gave 81,470 cells and
26,866 um2 with macros, so 10,012 um2 of standard cells. Placement on F1
grew the cell area by 10.7%, so about 11,100 um2 was expected after
placement. At 52% utilization that asks for 21,300 um2 of free core and
38,200 um2 of core with the 16,854 um2 of macros, or 155.25 x 248.4 um at
1.6:1.

2 Floorplan (F3)
================

The floorplan stopped in the macro script::

    [ERROR FLW-0906] rows in the state channel are 10.345 um wide, under 14 um

Each half of the core holds three macros (50.16 um), the guide channel at
the core edge and the state channel. At 155.25 um the two channels share
27.5 um, so one of them must hold rows under 14 um. A check of the
floorplan database showed that every narrow row gets a tap at each end,
because the platform uses the tap cell as its end cap::

    rows 2840 narrow 1280
    row ROW_108_3 x 51.732 w 10.314 taps 2

So the limit in the macro script was lowered to 8 um, and the channels were
rebalanced towards the state channel, which holds the window, cost stages
and recursion. The guide channel became 11.0 um and the state channel
16.4 um.
