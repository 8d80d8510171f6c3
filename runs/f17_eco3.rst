.. ==========================================================================
.. f17_eco3.rst  Clip revision routed again around obstructed clock nets
.. ==========================================================================

=====================================================================
F17-ECO3: clip revision routed again around obstructed clock nets
=====================================================================

1 Run
=====

F17-ECO3 adds the revision's last stage, ``flow/route_obstructed.tcl``
(commit be9c4f5), to run F17-ECO2 (record *F17-ECO2: clip revision rebuilt
with the function fixed*). The stage read F17-ECO2's final database, which
is its closure round's routed database after the final report's
``global_connect``, in place of the round's ``6_0_round.odb``. It routed
every signal net again from its guides, with the 4,533 clock nets held as
282,999 routing obstructions of their wires, vias and patches, their pins
let go, on 14 threads, and the flow's final report and GDS steps followed
(``do-6_report do-gds`` of variant ``eco``). The stage was run by the
command of its make rule and not by make, since the build folder's earlier
ECO stages had been overwritten by the trials of record *F17-ECO-ROUTE:
routing trials of the clip revision on F17's base*. Commit c43338c then
moved the holding into ``hold_net`` and a shared routing procedure; on the
same database it gives the same 282,999 obstructions, and a DEF written
after their release has the same routing as one written before.

The router's passes left 20,488, 2,521, 1,648, 50, 6 and then 2 to 3
violations; it ended after its 64th pass with 2 end-of-line keep-out
markers on M3 against obstructions.

2 Sign-off
==========

``scripts/signoff.sh eco`` with 10 threads at commit c43338c (lock
compared) gave **SIGNOFF FAIL, 26 groups passed**. The drc group failed
only because its pending row was stale: nothing failed under it, and the
command asked for the row to be removed. Routing, lvs and electrical were
open under their rows.

=============  =========  ==========================================================
Group          Result     Detail
=============  =========  ==========================================================
drc            pass       0 markers judged (F17-ECO2: 137 of M2.S.6 and M3.S.6); the
                          row was stale
routing        open       6 markers (F17-ECO2: 339): 3 end-of-line keep-out and 1
                          metal spacing on M2 at one place, between
                          ``clkleaf_net_buffer155`` and ``net11316`` at
                          (60.579, 178.785) um, and the 2 shorts below
lvs            open       the same 2 shorts as in every routing of the revision:
                          ``net11214`` to ``u_lane0/u_gate_cost/u_icg_leafnet2119``
                          (V2 at 52.461, 224.595 um) and ``net11397`` to
                          ``u_lane3/u_gate_weight/u_icg_leafnet1424`` (M2 at
                          51.273, 102.555 um)
electrical     open       slew: 4 pins over at SS (worst 322.1 ps at
                          ``u_lane1/u_gate_window/u_icg_leaf46/SE``), none at TT,
                          6 at FF (325.3 ps), against 320 ps (F17-ECO2: 11 pins,
                          339.5 ps)
slack          pass       setup +11.7 ps at SS (func), hold +5.9 ps at FF; shift
                          setup +746.2 ps
equiv, rtl     pass       against the patched synthesis and the patched RTL (2 of
                          41,989 points on random cycles, as before)
gatesim        pass       24 of 24
power, ir      pass       85.98 mW; 2.20% of drop
frozen         pass       ports, pins, outline, placement, clock tree and the upper
                          layers unchanged
faults         pass       5 of 5
=============  =========  ==========================================================

Worst paths: setup at SS (func) ``s_axis1_tuser`` to
``u_lane1/u_input_skid/spare_data[55]/D``, +11.7 ps; hold at FF
``u_lane1/cost_guide[16]/QN`` to ``u_lane1/pick_guide[16]/D``, +5.9 ps;
setup at SS (shift) ``u_config_crossing/holding[42]/QN`` to
``u_config_crossing/config_core[42]/D``, +746.2 ps. IR drop: VDD 2.20%
(13.9 mV at ``clkbuf_leaf2_59_core_clk``, 101.3, 97.5 um), VSS 1.93%
(12.1 mV at ``clkbuf_leaf_77_core_clk``, 11.2, 197.6 um). Congestion:
the stage routes from the round's guides and runs no global route of its
own, so the global-route figures stay the base's (run F17).

Own checks, all passing: ECO comparison (202 added, 10 removed, 1 resized:
213 of 250; 4,533 clock nets with no other wire, 35 leaf nets routed again
for new flops), clock report (core clock 338.6 ps of insertion and 78.8 ps
of skew at SS, 252.3 and 73.5 ps at FF, 280.9 and 73.8 ps at TT), scan
shift 16 of 16 chains with the 35 new flops, layout check, reset
simulation.

3 What is left
==============

- The shorts. ``net11214`` is the scan-enable net of the new flop
  ``u_lane0/pick_clip``, placed at (51.786, 224.370) um beside the M2 wire
  of the leaf clock net ``u_lane0/u_gate_cost/u_icg_leafnet2119``; its
  wire ends in a VIA23 at (52.389, 224.595) um, on that clock wire's track.
  The wire path shows no M2 of ``net11214`` at the short, so the shape
  that shorts comes from outside the path (a patch or the via's
  enclosure). The second short, in lane 3, was not looked at. Neither the
  held special wires nor the obstructions kept the router off them, and
  the router reported neither. Not traced further.
- The markers at ``clkleaf_net_buffer155`` and ``net11316``: the router
  reported 2 end-of-line keep-out markers against obstructions at its end,
  elsewhere; this place it did not report.
- Slew at 4 to 6 scan-enable pins of lane 1's leaf clock gates, 2 to 5 ps
  over: the round repairs slew to 90% of the limit on eco_route's
  extraction, and two full routings later the nets are longer.
- The hand-off views and one-page summary of the second revision are still
  F17-ECO2's (``make views-eco`` and the summary were not run again).
- The build folder's ECO stages ahead of the round are the trials', so the
  next ``make eco-layout`` rebuilds the revision from its placement stage.

4 Picture
=========

``runs/f17e3_final.png``: the routed second revision, drawn by
``flow/picture.tcl``.
