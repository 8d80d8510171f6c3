.. ==========================================================================
.. f17_eco4.rst  Clip revision with its new cells clear of the clock wires
.. ==========================================================================

=====================================================================
F17-ECO4: clip revision with its new cells clear of the clock wires
=====================================================================

1 Cause of F17-ECO3's open items
================================

The layout of run F17-ECO3 (record *F17-ECO3: clip revision routed again
around obstructed clock nets*) was read at its two shorts and its one
cluster of four markers.

- Every one of them lies on the scan-enable pin of a new scan flop. In
  ``SDFHx1`` the SE pin is an M2 rail across the cell (0.211 to 1.229 um,
  0.036 to 0.054 um above its edge). ``u_lane0/pick_clip`` (flipped at
  51.786, 224.370 um) had its rail on the M2 track at 224.595 um. The leaf
  clock net ``u_lane0/u_gate_cost/u_icg_leafnet2119`` runs on that track
  from 52.461 to 54.549 um, so the rail overlapped it: a short.
  ``u_lane3/weight_clip`` lay the same way under
  ``u_lane3/u_gate_weight/u_icg_leafnet1424``. The rail of
  ``u_lane0/delta_clip`` ended at 60.575 um, 4 nm from a leaf clock wire on
  the same track: the three end-of-line keep-out markers and the spacing
  marker.
- The clock wires keep their place through every route of the revision,
  and a pin keeps its place too. So no route can mend such a spot, which
  is why every routing of the revision showed the same two shorts.
- The slew misses were all on one scan-enable net of lane 1, 37 clock gate
  SE pins behind a ``BUFx12f`` that the ECO had added. A faster threshold
  for that driver was tried on F17-ECO3's extraction. ``BUFx12f`` in LVT
  cleared SS but left 6 pins over at FF (323.7 ps), and in SLVT 5 pins
  (322.7 ps). The wire sets that slew.

2 Flow changes (commit 6af24cf)
===============================

- ``flow/pin_clearance.tcl`` bins the clock nets' wires, vias and router
  patches above M1. It finds each cell whose pin or obstruction shapes
  above M1 come within 31 nm (the M2 end-to-end spacing) of a clock
  shape of another net on the same track. On F17-ECO3's final database it
  found exactly the three flops above among the standard cells. It also
  flagged the twelve macros, whose edge obstructions lie within 31 nm of
  upper-layer clock wires; the stages check standard cells only.
- ``eco/clip_eco.tcl``: after each legalization, a new cell that is too
  close moves to the nearest free site by the detailed placer, with every
  other cell locked. The sites that it was found too close at stand as
  placement blockages in its way. A first version set the cell a row up
  or down instead, and the placer put it back on its old site every time.
  On a copy of F17-ECO3's last stage, the blockages cleared all three
  flops in one move each.
- ``flow/route_obstructed.tcl``, ahead of its route:

  - It extracts the round's routing at SS and splits every signal net
    with a pin over 95% of the 320 ps limit into groups of at most 12
    loads behind ``BUFx4`` buffers (``flow/slew_split.tcl``). On
    F17-ECO2's layout only the net above was over 95%.
  - It checks the pin clearance again. A cell that is too close is moved
    unless it is on a held clock net, and on one it stops the stage.
    On F17-ECO3's final database the stage stopped, as it should, at
    ``u_lane3/weight_clip``.

3 Run
=====

``make build/flow/results/asap7/depth_completion/eco/6_0_round.odb`` and
then ``make eco-layout``, at commit 6af24cf with 8 threads. Make found the
base current and rebuilt the revision from its ``eco_route`` stage. That
took 2 h 7 min (18:52 to 21:00 UTC). The last stage then ran a second time
at commit f61af77.

- **eco_route.** The ECO placed 143 new cells. Four of them were too close
  to a clock wire and moved once each:

  ==================================  =====================  ============
  Cell                                From (DBU)             To (DBU)
  ==================================  =====================  ============
  ``u_lane3/weight_clip``             50274 102330           51624 102330
  ``u_lane0/pick_clip``               51786 224370           52650 225990
  ``u_lane0/delta_clip``              59346 178740           59940 178470
  ``u_register_file/clip_enable``     64908 250020           65124 249480
  ==================================  =====================  ============

  After the hold repair, none of the 165 new cells was too close. The
  router's passes went down to 0 violations.
- **Closure round.** The eco_route extraction showed 58 slew misses and
  -6.3 ps of setup at SS. At 90% of the limit the repair found 25 nets,
  resized 3 cells and inserted 38 buffers, and the split added one more.
  The setup repair swapped one threshold and the hold repair added one
  buffer. That left +29.1 ps of setup at SS and +6.4 ps of hold at FF,
  with 43 cells added or resized. Its route around the held tree went
  down to 0 violations.
- **Last stage, first try (commit 6af24cf).** It split one net (37
  loads, into groups of 10, 10, 10 and 7 behind ``slew_last18570`` to
  ``slew_last18573``) and found none of the 91,547 placed standard cells
  too close. It routed 88,864 nets with 4,533 clock nets held as 267,272
  obstructions, and its passes went down to 0 violations. The flow report
  showed no slew miss (34.1 ps of margin at SS) and +24.9 ps of setup.
  The sign-off run on this layout (``make signoff`` from a clean clone of
  beb4907) was stopped in its faults group, since the detailed route of
  the second try below needed its memory. The ECO comparison had failed
  by then: 4,498 clock nets had other wire code than the base. The routing
  check's list held 13,199 markers, every one on a clock net: 13,116 of
  minimum area and 83 of corner spacing.

  The cause was the stage's extraction. In the stage's own session it
  ordered every wire that it read. A test on the round's database showed
  the wire code of three clock nets shrinking from 264, 278 and 362 words
  to 98, 122 and 120, while a global route left them alone. The ordered
  clock wires lacked their patches: the stage held 267,272 obstructions
  against 282,969 from the same database without the extraction.
- **Last stage, second try (commit f61af77).** The stage now extracts in
  a session of its own (``flow/extract_spef.tcl``) and reads the SPEF. A
  trial up to the route kept the wire code of all 4,533 clock nets. The
  stage ran again from the round's database with 8 threads (21:41 to
  22:29 UTC, with the report and GDS). It split the same net with the same
  4 buffers and found no cell too close. It held the clock nets as 282,969
  obstructions. The router's passes went 20,551, 2,492, 1,640, 44, 13 and
  then 1, and it ended after its 64th pass with 1 end-of-line keep-out
  marker on M3 between ``u_west_fifo2/_0094_`` and obstructions at
  (90.666, 23.660) um.
- **Flow report.** No slew miss (17.1 ps of margin at SS) and a worst
  setup slack of +22.5 ps.

4 Sign-off
==========

``make signoff NUM_CORES=14`` on a clean clone of commit f61af77 found the
base and the second revision current. It wrote the second revision's
hand-off views again, then ran ``scripts/signoff.sh base`` and
``scripts/signoff.sh eco`` side by side on 7 threads each (22:30 to 23:29
UTC). Both gave **SIGNOFF PASS**:

- ``depth_completion``: 28 groups passed.
- ``depth_completion-eco``: 29 groups passed, with no item open and
  ``signoff/pending`` free of the revision's rows.

That clone has no lock beside it, so the lock group was not applicable
there. The release run of the second revision (``--release``) runs from
the project's checkout, where the lock is compared, against the record
that this run wrote (``runs/signoff.csv``, commit fac8247).

The groups of the second revision:

=============  =========  ==========================================================
Group          Result     Detail
=============  =========  ==========================================================
routing        pass       0 violations, 0 shorts, 0 of 93,475 signal nets open
                          (F17-ECO3: 6 markers, 2 shorts)
lvs            pass       0 shorts, 0 of 93,477 nets open
drc            pass       0 markers judged (258 rules run)
electrical     pass       0 pins over 320 ps: worst 302.9 ps at SS, 306.5 ps at FF
                          (``u_lane2/u_gate_window/u_icg_leaf2422/SE``); F17-ECO3:
                          4 pins over at SS, 6 at FF
slack          pass       setup +10.8 ps at SS (func), hold +6.5 ps at FF; shift
                          setup +746.7 ps
equiv          pass       13,221 of 13,221 registers against the patched synthesis
rtl            pass       against the patched RTL, 13,526 of 13,528 next states
                          proved and 0 differences in 64 random runs
gatesim        pass       24 of 24
power, ir      pass       85.98 mW at SS on the workload; VDD 2.20%, VSS 1.93%
frozen         pass       ports, pins, pin order, outline, placement, clock tree
                          and the layers above M7 unchanged
faults         pass       5 of 5 planted faults seen to fail
mutants        pass       29 of 30 caught; 17 of 20 control mutants
=============  =========  ==========================================================

Worst paths:

- Setup at SS (func): ``s_axis1_tuser`` to
  ``u_lane1/u_input_skid/spare_data[55]/D``, +10.8 ps.
- Hold at FF: ``u_lane1/cost_guide[16]/QN`` to
  ``u_lane1/pick_guide[16]/D``, +6.5 ps.
- Setup at SS (shift): ``u_config_crossing/holding[42]/QN`` to
  ``u_config_crossing/config_core[42]/D``, +746.7 ps.

IR drop: VDD 2.20% (13.9 mV at ``clkbuf_leaf2_59_core_clk``, 101.3,
97.5 um), VSS 1.93% (12.1 mV at ``clkbuf_leaf_77_core_clk``, 11.2,
197.6 um). Congestion: the ECO's stages run only incremental global
routes, so the global-route figures stay the base's (run F17).

The own checks all passed:

- ECO comparison: 209 added, 10 removed, 1 resized, so 220 of 250. Macros,
  671 pins and both special nets are unchanged. Of the 4,533 clock nets,
  none has another wire, and 35 leaf nets were routed again for new flops.
- Clock report: core clock 338.7 ps of insertion and 79.0 ps of skew at
  SS, 252.3 and 73.3 ps at FF, 280.9 and 73.8 ps at TT.
- Scan shift: 16 of 16 chains, with the 35 new flops.
- Layout check: utilization 52.5%.
- Reset simulation: 226 of 226.

The release run, ``scripts/signoff.sh eco --release``, ran on 14 threads
from the project's checkout at commit fac8247 (23:29 to 00:10 UTC). It
gave **SIGNOFF PASS depth_completion-eco: 31 passed**, with antenna,
rebuilt and levels not applicable.

- The lock was compared: 0 of 1 locked files missing or changed.
- The record group compared every figure with ``runs/signoff.csv`` and
  found no difference beyond its bounds.
- All 5 of the planted faults failed as they should.
- The own checks passed again.

The second revision's one-page summary (``doc/summary_eco.rst``) is
generated from the report of the plain run above. The global-route figures
in it are run F17's.

5 Picture
=========

``runs/f17e4_final.png``: the routed second revision, drawn by
``flow/picture.tcl``.
