.. ==========================================================================
.. s1_grade_trial_grt.rst  1.0 GHz grade through a trial global route
.. ==========================================================================

===============================================
S1: grade through a trial global route
===============================================

1 Run
=====

The 1.0 GHz grade was built from an empty variant folder at commit
3c4d9b1 with the released flow settings and the grade's constraints
(``make cts-1ghz`` and ``make grt-1ghz``, 3 threads, beside the second
revision's rebuild). Every stage read core_clk's period back from the SDC
that it wrote:

::

    PASS  build/flow/results/asap7/depth_completion/1ghz/1_synth.sdc: core_clk period 1000 ps
    PASS  build/flow/results/asap7/depth_completion/1ghz/2_floorplan.sdc: core_clk period 1000 ps
    PASS  build/flow/results/asap7/depth_completion/1ghz/3_place.sdc: core_clk period 1000 ps
    PASS  build/flow/results/asap7/depth_completion/1ghz/4_cts.sdc: core_clk period 1000 ps

Synthesis to the tree took 26 minutes, and the global route with its
repair 16 minutes (3.0 GB at its peak).

2 Result
========

The figures are compared below with the base's at the same stages (F17,
rebuilt from commit 543912d).

==================================  ===============  ===============
Figure                              Base (F17)       Grade (S1)
==================================  ===============  ===============
Synthesized netlist                 --               identical
Cells after the tree                90,232           91,655
Utilization after the tree          52.0%            52.6%
Utilization after global route      52.1%            52.6%
SLVT share after global route       3.6%             4.3%
Global route overflow               0                0
Worst setup slack after global      +13.45 ps        +10.17 ps
route (flow estimate, SS)           at 1.122 ns      at 1.000 ns
==================================  ===============  ===============

The layers of the grade's global route are loaded as below.

::

    M2   650875  229878  35.32%   0 / 0 / 0
    M3   912994  413803  45.32%   0 / 0 / 0
    M4   699060  123448  17.66%   0 / 0 / 0
    M5   856206  158099  18.47%   0 / 0 / 0
    M6   703935   85597  12.16%   0 / 0 / 0
    M7   711718   23334   3.28%   0 / 0 / 0

The tree stage's database, timed on its placement estimate with the
grade's constraints (``make class-slack``), read -68.2 ps at the weight
stage of lane 0 (``config_core`` to ``weight_pair``), -49.4 ps at lane
2's input skid and -24.0 ps at lane 2's stream inputs. The repair at
global route then resized 259 cells (241 of them to a faster threshold)
and added 5 buffers, and the 215 endpoints that it started from were met
on its estimate.

The clock arrivals of the 831 registers on stream and scan port paths were
read on the tree stage's database against the mean of all 12,799
core_clk register clock pins (``make port-window``, clock wires estimated
on M6 as the tree stage builds them). The window is 50 ps at 1.000 ns.

==========  ==============  ==================  ==================
Corner      Mean arrival    Earliest register   Latest register
==========  ==============  ==================  ==================
SS          290.7 ps        -20.0 ps            +43.5 ps
FF          204.3 ps        -21.6 ps            +36.4 ps
==========  ==============  ==================  ==================

The base's tree stage reads -22.0 to +43.8 ps at SS in the same way, and
its routed final layout -23.5 to +41.3 ps (mean 285.8 ps). With the
platform's clock wire estimate instead of M6 the tree stage read a mean of
408 ps and a window of -72 to +98 ps, so that estimate is not used.

3 Diagnosis
===========

With ``ABC_AREA = 1`` the ABC script maps for area and does not read the
clock period, so the netlist synthesized at 1.000 ns is the released one
(the same sha256). The grade's timing therefore comes from repair alone,
and repair at 1.000 ns met the flow's estimate at global route with
+10.2 ps. The utilization bound of the grade's layout check is fixed at
54% from this run (specification, section 14.4).

4 Not run
=========

The trial stopped at global route. Detailed routing, the closure rounds,
the clock report of the final layout and sign-off were not run, so nothing
here is a sign-off figure. The port window above rests on the placement
estimate of the tree stage, and no leaf was moved towards the mean.
