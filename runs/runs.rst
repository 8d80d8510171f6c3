.. ==========================================================================
.. runs.rst  Table of flow runs
.. ==========================================================================

=================================
Depth completion engine: runs
=================================

1 Table
=======

Every flow run that decided something is listed below, with its record.
Slack is at SS with ideal clocks before the tree and propagated clocks
after it, in ps. Cell counts exclude taps, and area is standard-cell area
without macros. A dash means that the stage did not reach the figure.

====  =================  =========  ========  ========  ==========  =======  =======  ==========  ========================
Run   Stage reached      UPPER      WNS       TNS       Hold WNS    GR ovf   DRC      Cells       Area (um2)
====  =================  =========  ========  ========  ==========  =======  =======  ==========  ========================
R1    detailed place     5          -327.2    -12,091   -10.2       --       --       98,975      13,452 (core 163 x 259)
R2    synthesis          3          --        --        --          --       --       81,470      10,012
R3    floorplan (fail)   3          --        --        --          --       --       --          -- (core 155 x 248)
R4    detailed place     3          -46.8     -141.3    -9.7        --       --       81,182      11,176 (core 155 x 248)
====  =================  =========  ========  ========  ==========  =======  =======  ==========  ========================

2 Records
=========

* R1: *r01_trial_five_candidates.rst*
* R2 and R3: *r02_three_candidates.rst*
* R4: *r04_place.rst*
