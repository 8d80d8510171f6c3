.. ==========================================================================
.. l1_lp_first.rst  Low-power derivative, first attempt
.. ==========================================================================

=====================================================
L1: low-power derivative, first attempt
=====================================================

1 Run
=====

The first attempt carries steps 1 and 2 of the specification, section
15.3: the builder's cluster drivers sized to their loads by the
derivative's own tree hook (``lp/cts_post.tcl``), and the line buffers'
read-capture registers and ``config_core`` behind clock gates
(``lp/rtl.patch``, 17 gates). It was built with ``make cts-lp`` on 3
threads from commit 1f42b12, beside the base's closure rounds.

==============================================  ==========  =======
Stage                                           Time        Threads
==============================================  ==========  =======
Synthesis                                       3 min       3
Floorplan                                       2 min       3
Placement (global, resize, detailed)            20 min      3
Tree, with the tree hook and hold repair        21 min      3
==============================================  ==========  =======

2 Sources
=========

The locked testbench, the equivalence proof and the derivative's own
function checks ran on the patched RTL before any layout.

=========================================  ==============================================
Check                                      Result
=========================================  ==============================================
Locked testbench (``--only bench``)        16 of 16 runs, 1000 pixels per lane per
                                           1000 cycles
Mutants and coverage (``--only``)          both passed; survivors 26, 97, 99 and 104,
                                           the released four under the patch's numbering
``make prove-lp``                          proved equal, depth 1, 86 s
``make prove-lp-bad``                      counterexample at ``even_word``, 44 s
Four-state reset simulation                226 of 226
=========================================  ==============================================

Synthesis of the patched RTL gave 77,247 cells and 26,484.7 um2 with the
macros, against the base's 81,495 cells and 26,871.5 um2: the 387 um2 of
enable multiplexers that the gates replace.

3 Tree stage
============

The tree hook moved 512 cluster drivers to BUFx8 and 15 of them back to
BUFx12f, whose output slew at SS would have passed 40 ps. Its figures are
compared below with the base's tree stage (run L0).

=========================================  ============  ============
Figure                                     Base (L0)     L1
=========================================  ============  ============
Leaf clock gates                           2,464         2,866
Leaf buffers                               609           295
Spread after the leaf balance (estimate)   61.8 ps       47.7 ps
Mean register clock arrival (estimate)     285.3 ps      290.9 ps
Hold buffers after the tree                5,576         5,657
Design area with the macros                28,421 um2    28,073 um2
Clock network, clock activity alone        19.00 mW      12.60 mW
Register clock pins, clock activity alone  6.72 mW       6.04 mW
=========================================  ============  ============

The clock power figures are ``make tree-estimate`` at SS on the placement
estimate. They predict and judge nothing, since the closure rounds set the
final tree and the gates' duty is not in them.

The port registers lie within -24.1 to +43.4 ps of the mean arrival at SS
and -19.8 to +27.2 ps at FF (``make port-window-lp``), inside the 56.1 ps
window. The scan shift simulation on the tree stage's database passed 16
of 16 chains (851 or 852 flops in each of chains 0 to 14, and the 387 HCLK
flops in chain 15).

4 Not run
=========

The route, final and closure stages of L1 were not started, because the
base's closure rounds (run L0) held the machine's memory for a detailed
route until the end of the session. The power of the first attempt is
therefore not judged yet, and no figure of it is claimed: the tree-stage
figures above predict only. The clock report, hold at FF and the layout
check's utilization band are still to be read on its final layout.
