.. ==========================================================================
.. f17_eco_route.rst  Routing trials of the clip revision on F17's base
.. ==========================================================================

=================================================================
F17-ECO-ROUTE: routing trials of the clip revision on F17's base
=================================================================

1 Purpose
=========

Run F17-ECO2 (record *F17-ECO2: clip revision rebuilt with the function
fixed*) left the second revision open on routing and slew. Both of its
routing stages route every signal net again from its guides while the
clock nets are held as special wires. Sign-off then found 339 routing
markers between signal nets and held clock nets, 333 of them corner
spacing on M2 to M4, and the round's reroute lengthened lane 1's
scan-enable nets to 339.5 ps of slew (320 ps allowed, 313.5 ps on the
base). The trials below route only what the change reaches and keep every
other wire. None of them reached a routed database that could go to
sign-off, so the second revision's layout stays F17-ECO2's, and its open
rows in ``signoff/pending`` stand.

Every trial started from the ECO's placed and globally routed database
(``eco/clip_eco.tcl``; 165 cells added, 10 removed), with F17's final
database as the reference, on 14 threads, and ran
``flow/route_changed.tcl`` in one of the forms below. Trials G2, G3 and G5
were forms of that script that are not committed; the committed script is
G4's form, as the trial target ``make eco-changed``.

2 What a marker at a held wire is
=================================

The routing check of ``drt::check_drc`` was run on a 10 x 11 um box of
F17-ECO2's final database (x 10 to 20 um, y 133 to 144 um), once with every
net as it is and once with the clock nets held as special wires, as the
routing stages hold them. Both found the same six corner-spacing markers
between a clock net and a signal net. One of them, between ``net11333`` and
``clkleaf_net_buffer176`` on M3, lies between the M3 enclosure of the
signal net's VIA34 at (13.329, 136.524) um, which ends at y = 136.558 um,
and the M3 enclosure of the clock net's VIA23, which begins at
y = 136.561 um one track to the right: 18 nm apart across and 3 nm along,
against 20 nm of corner spacing. The check thus sees the rule against the
held shapes, while the router, which ended F17-ECO2's round with 0
violations, does not hold its own wires to it.

3 Trials
========

=====  ===============================  ===========================  ==================================================
Trial  Nets routed                      Held for the routing         Result
=====  ===============================  ===========================  ==================================================
G1     332 changed (165 new, 167 with   4,498 clock nets; other      try 1: 3,835 and 2,272 violations after the first
       other pins)                      nets kept as ordinary nets   two passes, then DRT-1231 at
                                                                     ``u_lane0/u_line_buffer/odd_state[87]/SE``; try 2,
                                                                     with that pin's net (``net11341``, 35 pins)
                                                                     routed: 3,861 and 2,272, then DRT-1231 at four
                                                                     pins (``u_east_fifo3/count[1]/SI``,
                                                                     ``u_lane0/u_output_skid/out_data[23]/SE``,
                                                                     ``u_lane2/delta_position[5]/D``,
                                                                     ``u_lane2/level_state[16]/SE``); stopped by hand
G2     332 changed                      every other net with a wire  1,628, 303, 151, 45 violations after the first
                                        (93,026, 4,498 of them       four passes, then 18 to 36 from the seventh pass
                                        clock nets; 144,162          to the 37th (at one pass: 17 shorts on M2, 9
                                        patches)                     end-of-line keep-out, 2 end-of-line, 1 spacing);
                                                                     stopped by hand
G3     3,219: the 332 changed and       every other net with a wire  6,188, 1,181, 662, 26, 10 violations, then 3 from
       2,887 signal nets with a pin on  (90,139; 135,132 patches)    the sixth pass to the 64th: spacing and
       a cell within 0.3 um of a new                                 end-of-line on M4 (``net9662``, ``net6063``), a
       cell or a wire on M1 to M3 over                               short on M2 (``u_lane3/_00688_``,
       one                                                           ``u_lane3/_00700_``). Routed. The check of four
                                                                     of the die's six strips then found 520 markers
                                                                     between two nets (68, 121, 168, 163), mostly
                                                                     corner spacing and end-of-line keep-out. The
                                                                     closure round on it (30 cells, 681 nets) stopped
                                                                     with FLW-4003: a net that the round created had
                                                                     no guides after the incremental global route
G4     the 3,219 of G3                  4,498 clock nets; other      try 1: 10,231 and 2,218 violations, then DRT-1231
                                        nets kept as ordinary nets   at ``odd_state[87]/SE`` again; try 2: 10,248 and
                                                                     2,221, then DRT-1231 at ``count[1]/SI``,
                                                                     ``delta_position[5]/D`` and
                                                                     ``level_state[16]/SE``; stopped by hand
G5     G4 with ``pin_access`` ahead of  as G4                        78,014 violations after the first pass (31,814
       ``detailed_route                                              shorts and 20,185 minimum-area markers on M1);
       -no_pin_access``                                              stopped by hand
=====  ===============================  ===========================  ==================================================

The pins at which G1 and G4 stopped lie 3.6 to 29.5 um from the nearest new
cell, on kept nets that the router ripped up along the new wires. The
database stores one preferred access point for each of them, before and
after a ``pin_access`` run on the placed database, so the router's stop
is not for want of an access point in the database.

4 Findings
==========

- Held shapes, clock or signal, are not held to the corner and end-of-line
  rules by the router: the more held wire the new wires meet, the more
  markers (339 with only the clock nets held and every signal net routed
  again, F17-ECO2; 520 in four sixths of the die with every unchanged net
  held and 3,219 routed, G3).
- Kept ordinary nets stop the router with DRT-1231 when it rips them up
  (G1, G4), at the same pins in trials of different size. Routing each
  such pin's net as well (the help's remedy) met new pins at each try.
- Taking the stored access points (G5) made the first pass far worse.
- The incremental global route gives no guides to a net that a closure
  round created before its placed database was written (G3's round), so a
  round that stops at its trial exit needs a global route of its own.

5 Not run
=========

No sign-off run was made on any trial. The trial target
``make eco-changed`` (G4's form, on 8 threads) was started once more and
stopped by hand in its placement stage, to free memory for the check that
led to run F17-ECO3 (record *F17-ECO3: clip revision routed again around
obstructed clock nets*); it has no result.
