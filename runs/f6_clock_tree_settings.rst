.. ==========================================================================
.. f6_clock_tree_settings.rst  Clock tree builder settings on F4
.. ==========================================================================

==========================================
F6: clock tree builder settings, trial
==========================================

1 Runs
======

Five clock tree runs started from the F4 placement, each on 4 threads, with
the clock gates moved to SLVT before the tree, the tree built from SLVT
buffers only (BUFx4 to BUFx24) with a BUFx24 root, and no timing repair, so
that the tree alone is measured. They differ as given below. Latencies were
read at SS on each ``4_cts.odb``, with placement parasitics and the clock
wire estimate on M5, over all 13,198 register and gate clock pins.

=====  ================================  =========  ========  ========  ========  ========
Run    Settings                          min (ps)   p10       median    p90       max
=====  ================================  =========  ========  ========  ========  ========
F6a    clusters 20 / 30 um, balance      126        419       456       505       590
F6b    clusters 20 / 30 um               126        419       456       505       590
F6c    clusters 30 / 50 um, no delay     123        310       454       553       586
       buffers
F6d    clusters 30 / 50 um               123        421       454       500       561
F6e    as F6d, with a BUFx24 inserted    123        469       785       931       1128
       at the pin before the tree
=====  ================================  =========  ========  ========  ========  ========

2 Diagnosis
===========

No setting moves the median, which stays 100 ps above the 350 ps cap. The
latency is set by the structure of the tree, which the builder reports as
two trees::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 62 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3590 sinks.

The builder takes the clock gates as the sinks of one tree and the 3,590
ungated registers as another, and balances the second against the first
with delay buffers. A median register in F6a sees::

    core_clk (in)              28.0 fF   94.4
    delaybuf_33 .. 36          4 x BUFx24_SL   139.0
    clkbuf_regs_0 .. leaf      7 levels        214.6
                                               448.0

The pin's BUFx2 driver alone costs about 95 ps, because the two tree roots
lie far from the pin on one 28 fF wire. The gated branches reach the gates
at about 260 ps, pin included, and spend 27 ps in the gate and about
130 ps below it.

F6e tried to take the pin's load off its driver by a buffer inserted at the
pin before the tree. The builder then took the buffer's output as a clock
net of its own and balanced it with 540 delay buffers, so the arrivals
grew by 330 ps at the median. A root buffer at the pin must come from the
builder's own root placement or a trunk built by hand.

3 Next
======

The insertion cap needs a tree designed for it rather than builder
settings: a root buffer at the pin, the clock gates placed near their
lane's centre so that the trunk to them is short, and a trunk on M5 and M6
from the north pin with the gated nets listed for the builder. The 68 gates
(11 per lane and 4 per exchange FIFO) set how many branches the trunk must
balance.
