.. ============================================================================
.. 09_closure.rst  Closure of the base revision at both levels
.. ============================================================================

==========================================
Run 09: closure of the base revision
==========================================

This record covers the layout runs ring_stop-11a to ring_stop-12 and
ostracod_arb-08a to ostracod_arb-09, which take the base revision from the
state of runs ring_stop-08 and ostracod_arb-07 (whole top sign-off FAIL on
two slew pins, run record 07) to the databases that the 1.2 GHz ECO starts
from. Each change below names the run that showed its cause and the run that
showed its effect; the table of runs (``runs/runs.csv``) has a row for each.
Figures of the flow are the layout tool's own timing on its own extraction
(stage figures under ``build/LEVEL``); figures of sign-off are quoted from its
report lines.

1 Stop layout before it freezes
===============================

1.1 Every shape inside the outline
----------------------------------

The stop's rows ran from its south edge to its north edge, so the outermost
rails lay on the edges, half outside, and their vias up to M5 reached 23 nm
past the north and south edges (33 M5, 52 M3 and 6 M1 and M2 shapes of VSS
outside the outline in run ring_stop-08). The rows now stop one row (0.27 um)
short of both edges. The SRAM row stays flush with the north edge, as the
plan places it, and is put through the database, since it now reaches past
the last row of cells. A database query on run ring_stop-11a found no
supply shape outside the outline. The floorplan check's ``SRAM edge`` item
now asks for the row flush with the outline's north edge and for the rows of
cells to end one row below it, and fails on a copy with one SRAM a row lower.

The core is 15,355.9 um2 (was 15,452.5); the starting utilization is 61.90%
(floorplan check, target 62% +- 0.85). The outline, 178.848 x 86.400 um, is
that of the RTL freeze.

The top's copy of the abstract still clips the M5 and M6 obstructions to the
outline and keeps the 23 nm margin beyond it on M1 to M4. With every stop
shape inside the outline, the clipped layers are true of the GDS.

1.2 Ring pins facing each other
-------------------------------

275 of 288 ring input and output pin pairs lay at different x, because each
edge's pins skipped the tracks beside the M5 straps that reached that edge,
and the straps reached the two edges at different places. Now:

* the M5 straps lie on the centres of M5 tracks (0.012 um + k 0.048 um) with
  VDD and VSS 56 tracks apart (pitch 5.376 um), so every gap between straps
  leaves the same tracks;
* each direction's inputs and outputs are placed together on the tracks that
  the straps leave free at both edges (``place_facing_pins`` in
  ``flow/lib/pins.tcl``), the nth input and the nth output at one x.

The floorplan check reads 288 pairs, 0 at different x (run ring_stop-11a on).
At the top, the new ``ring hops straight`` item checks each hop between
stacked stops of one orientation (W3-W4, W4-W5, E2-E1, E1-E0, both
directions): 1,152 output and input pin pairs, 0 not facing (run
ostracod_arb-08a on). It fails on a copy with one stop moved one M5 track
east. The hops W0-W1 and W1-W3 join an R0 stop to the mirrored W1, whose bus
order runs the other way, and cross in the channel by design.

1.3 Supply pins
---------------

The grid generator had also made the M1 and M2 rail ends on the die edge
into pins (256 and 257 each). The stop now keeps only its M6 straps as
supply pins (60 shapes each of VDD and VSS), by the same procedure that
keeps the top's M7 straps (``keep_supply_pins`` in ``flow/lib/pins.tcl``).
The floorplan check reads ``VDD M6 60; VSS M6 60``.

2 Hold repaired on extracted routes only
========================================

The clock-tree and global-route stages of both levels repaired hold on
estimated wires. On the estimates the top's registers read about 30 ps later
against the stops' clock pins than on the extraction, and hold repair put
about 6,300 buffers on the vault outputs that the routed top did not need
(the cell count by kind, ``scripts/cell_kinds.tcl``, on run ostracod_arb-07).
In run ostracod_arb-08a it also put chains of up to eight hold buffers on
the W1 vault inputs, whose port buffers had become repeater cells, and the
top missed 869.5 ps by 95.8 ps there.

Both levels now repair hold only on the extracted routes, in the route
stage, with the 5 ps margin beyond the uncertainty kept:

=================================  =============  =============  ================  ===============
Figure (flow, final database)      ring_stop-11a  ring_stop-11   ostracod_arb-08a  ostracod_arb-08
=================================  =============  =============  ================  ===============
Placed cells                       46,938         45,119         42,617            39,241
Hold buffers                       \-             2,232          \-                1,221
Setup WNS at 833 ps, SS            +1.2 ps        +0.5 ps        -117.7 ps         -11.3 ps
Setup WNS at 869.5 ps, SS          \-             \-             -95.8 ps          0.0 ps
Hold WNS at FF                     +7.2 ps        +5.1 ps        +5.1 ps           +5.0 ps
Router markers                     0              0              0 (+224)          0 (+224)
=================================  =============  =============  ================  ===============

The hold buffer counts are from ``make cell-kinds-LEVEL``; the (+224) are the
AXI4-Lite notch pin markers of section 4.

3 Slew as sign-off reads it
===========================

3.1 Cause
---------

Run record ``runs/correlation.rst`` compares the flow's extraction with
sign-off's on one database per level. Sign-off's extraction keeps each
straight wire as one resistor and hangs its coupling capacitance on one end;
the flow's cuts the wire into short pieces with the coupling spread along it.
Where the coupling lands at the load end, sign-off reads the slew of a long
wire far higher: the two pins of run 07 (392.4 and 325.3 ps at sign-off)
read under the limit in the flow, and the flow's timer on sign-off's
extraction gives sign-off's values to 0.1 ps. On the top's M7, the only
layer over a stop, a 200 um leg has about 3 kOhm, so the wire, not its
driver, sets the slew.

3.2 Changes and their runs
--------------------------

* E0's and E1's host outputs are driven by a repeater cell at the stop's pin
  as well as at the far end, and the W1 vault input legs had a repeater cell
  as port buffer. Shown necessary by run 07 (bus_repeater52723/A 392.4 ps on
  the 219 um leg from E0; bus_repeater53296/A 325.3 ps on the 198 um leg from
  a port buffer). In run ostracod_arb-08 both pins of run 07 were under the
  limit, and sign-off's electrical check failed two other pins (below). The
  port buffers as repeater cells made the W1 vault inputs so fast at FF that
  the routed repair put chains of hold buffers on them; with the stop views of
  run ring_stop-12 they missed 869.5 ps by up to 34 ps, so they are sized by
  repair again (run ostracod_arb-09).
* The stop repairs slew 45% under the limit on its global routes
  (``repair_design -slew_margin 45``). Shown necessary by run ring_stop-11:
  six clock gate SE pins on the scan enable's nets over the limit, worst
  337.5 ps at sign-off where the flow read 185.9 ps; 320 ps / 1.82 is 176 ps.
  A trial build of the same scripts passed sign-off's electrical check (13 of
  13 items); run ring_stop-12 is that build. Held to the scan enable's nets
  alone, the repair found nothing to mend on the global routes, even at 60%,
  so the margin stays on every net.
* E0's host legs get a third repeater in the channel between E1 and E2.
  Shown necessary by run ostracod_arb-08: bus_repeater64801/A 356.3 ps on a
  200 um leg over E1 and E2 with repeater cells at both ends.
* Holding the host sides of W0 and W5 to M4-M7 (run ostracod_arb-09a), for
  u_stop0/host_req_flit[9] at 349.4 ps in run ostracod_arb-08, whose 100 um
  leg ran 24 um on M2, 12 um on M3 and 128 um on M6 round the channel between
  W0 and W1, overflowed that channel (969 gcell edges over at global route)
  and left the router 25,368 markers; it was taken back.

4 Router markers at the notch
=============================

The route stage's report holds 224 markers, one short and one end-of-line
spacing marker at each of the 112 AXI4-Lite pins, each between the pin's net
and an obstruction on the pin's own layer (M4 on the notch's west edge, M5 on
its south edge), at the notch edge. The router takes the region outside the
notched outline as an obstruction. The specification puts the AXI4-Lite pins
on the notch edges, and a pin must touch the outline to be reached from
outside the block, so any pin shape there meets that obstruction: a short by
contact, and the pin's end facing it at zero spacing. No wire or pin shape
inside the outline can change that, and the pins cannot move off the notch
edges. Sign-off's routing check and DRC on the merged GDS pass with the
same pins (run 07's whole run). The route stage keeps counting these markers
apart and fails on every other one; the flow gate
(``scripts/flow_gate.tcl``) counts every marker, and its
``router_violations`` item stands in ``signoff/pending`` with this reason.

5 Build rule
============

Run ring_stop-11 kept the GDS of run ring_stop-11a: the GDS rule took the
DEF, which the finish stage writes without a recipe of its own, as its
prerequisite, and make did not see it change. Sign-off's LVS caught it
(671,240 shapes of the database missing from the GDS). The stop's GDS is now
merged on a content stamp of its DEF, and the top's GDS stamp takes the
stop's GDS as a prerequisite.

6 Hold as sign-off reads it at the stops
========================================

The subset of sign-off run on run ostracod_arb-09 (``--only
electrical,slack,ir``) passed electrical (13 of 13 items) and failed hold at
FF in both modes: -7.6 ps, 187 endpoints in the functional mode, worst
vault8_rsp_flit[88] to u_stop4/vault0_rsp_flit[88], where the flow read +4.8
ps. In sign-off's path the stop's clk pin is reached with 101 ps of slew over
a long clock wire, and the stop's view then asks 125.2 ps of hold time. The
top's repair on extracted routes now keeps 15 ps of hold beyond the
uncertainty (``tools/top_layout.tcl``), 12.4 ps of measured gap and a little
over. In the clean build of commit 72bbccc (run ostracod_arb-10) the flow
reads hold +15.0 ps at FF and setup 0.0 ps at 869.5 ps (-1.5 ps at 833 ps),
with 47,026 placed cells and 8,217 hold buffers (1,221 in run
ostracod_arb-08 with the 5 ps margin).

7 The clean build's own rule
============================

The first ``make signoff`` from a clean checkout (commit ed0bc22) built the
top in the same make as the stop. The top's synthesis reads the stop's timing
view only if it exists when make reads its rules, so the clean build took the
stop as a black box, and its top missed 869.5 ps by 43.4 ps (route stage
-61.6 ps at 833 ps), against -1.6 ps for the same scripts built after the
stop. That run was stopped before the top's sign-off. ``make signoff`` now
makes the top in a make of its own after the stop's; CI already did.
