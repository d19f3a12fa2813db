.. ============================================================================
.. 02_routable_floorplan.rst  Floorplan and placement of the top made routable
.. ============================================================================

==========================================
Run 02: floorplan and placement, routable
==========================================

Run 01 left 10.6% of the die over routing capacity after placement. This run
found the causes in the congestion report, the layout picture and the global
routes of each net, and changed the outline, the pins, the placement regions
and the repeaters of the long buses until the same global route had no
overflow.

1 Causes
========

The nets in each crowded area were traced through their buffers to the stop
pins and ports that they join. Four causes stood out.

=====================================  ======================================================================
Crowded area                           Cause
=====================================  ======================================================================
Channel along the notch's west edge    7.776 um wide; it carried the notch hop (288 wires) and the host sides
                                       of W4 and W5, with their repeaters, where 250 tracks remain
Channel between the columns, W0, W1    links 1 to 3 and the host sides of W0 and E0 climbed in it, pulled by
                                       their skid buffers and slew repeaters, which repair had put there
East ends of the stops' south edges    host sides entered channels that already held a vault bus or a hop
West strip beside W0 and W1            link 0's buffers, legalized into the 2.16 um strip beside the vault
                                       buffers; die pins on M4 and M6 in any order against the stop's pins
=====================================  ======================================================================

Repair had put 16,114 buffers on 4,310 nets, most of them on buses that run on
M7 over the stops. Those buffers cannot stand over a stop, so legalization
moved them into the nearest channel, and the routes followed them there::

    3214 ('gap_low', 'load_slew')
    2553 ('gap_hi/notch', 'load_slew')

The crossing into the east column was counted by hand. Every wire that enters
it passes one of the channels above E0 and E1 or the strips along the south
edge and under the notch: the W1 vault buses (520), the dateline and notch
hops (576) and the host sides of E0 to E2 (872, with the shared settings
counted once). The two 12 um channels hold the vault buses; the strip under
the notch, 11.95 um, could not hold the notch hop and the host sides.

2 Fixes
=======

The outline now follows the crossing, and the strips at the die edge are sized
for what they carry.

========================================  =====================  ====================
Quantity                                  Run 01                 Run 02
========================================  =====================  ====================
Die (um)                                  375.840 x 601.020      395.928 x 633.420
Die area (um2)                            169,416                188,092
Strip under the notch (um)                11.952                 28.014
Channel along the notch (um)              7.776                  11.964
Channel between the columns (um)          12.024                 11.952 and 11.976
Strip along the east edge (um)            5.688                  19.968
Strip along the west edge (um)            2.160                  8.016
Channels between stops (um)               11.948                 12.000
========================================  =====================  ====================

The strip under the notch is sized for the notch hop and all three east host
sides, 1,160 wires at about 52 tracks a micron on M2, M4 and M6. W follows
from it, the east column starts at the notch's west edge and the west column a
channel further west, so both vertical channels are at the limit. The stops
sit on the top's M4 and M5 tracks in every orientation, and no channel exceeds
12 um (the 12.024 um channel of run 01 is gone).

The other changes are in the pins, the placement and the repeaters.

- Every vault pin faces its stop's pin on the same M4 track. W1's vault pins
  lie within the channels below and above E1, on M4 and M6.
- The top's supply pins are its M7 straps alone; the grid generator's pin
  stubs of the rails and M6 straps at the die edge are dropped.
- The channel between the columns beside W0, W1, E0 and E1 has no rows.
- Each port buffer starts at its pin, in staggered lines, and holds that place
  through global placement. The west strip beside the stops takes only the
  vault buffers (an exclusive region).
- Each link's skid buffers stand in W2 above the link's quarter of the south
  edge; the rest of links 1 to 3 stands at W2's northeast corner.
- A repeater is planned where each long bus turns or crosses a channel: links
  and W0's host side in the channel between W0 and W1, W5's host side between
  W3 and W4, E0's and E1's host sides under the notch, the W1 vault buses at
  the west end of their channels, the notch hop over the west column into W2.
- Signals are estimated on M6 at placement, since the top's long wires run on
  M4 to M7; the kit's mean resistance, 2.7 times higher, had every bus buffered.
- The layout tool's cures against switching neighbours, which no limit asks
  for, are off (``tools/top_layout.tcl``).
- The top's flops are stitched behind the stop chains, as the specification
  fixes, with a lockup latch at each change of clock branch; the divide-by-2
  register, whose output is the divided clock, ends the last chain.

3 Results
=========

The placement was run with the stop's views from its clock-tree database and
the abstract cut back to the outline (run 04 says why). Repair on the
estimated wires added 2,701 buffers on 2,051 nets. Global routing then used
2,587,252 of its 16,261,265 track resources (15.91%), with no overflow
(``tools/log_excerpts.rst`` keeps the log lines). The figures below are those
of the slow corner at 833 ps on estimated wires.

=========================================  ==========  ==========
Figure                                     Run 01      Run 02
=========================================  ==========  ==========
Global route overflow (tracks)             91,441      0
Setup WNS at 833 ps (ps)                   -31.6       0.0
Setup TNS (ps)                             -1,504.1    0.0
Hold WNS (ps)                              25.8        29.0
Cells, taps aside                          44,948      34,406
Cell area (um2)                            6,937.8     5,498.3
Stops and cells over the die (%)           75.1        66.9
Placement run time (s)                     41          68
=========================================  ==========  ==========

The floorplan and scan check first passed 18 of 20 checks on this placement.
It then held the strips at the die edge to the 12 um of the channels between
partitions, and expected the top's flops ahead of the stop chains, where the
specification puts them behind. With the check's edge strips and chain order
taken as the specification has them, it passes all 20 checks on the placement
of run 04.

4 On the routed stop's abstract
===============================

The routed stop's abstract measures 178.848 x 86.400 um, against 177.984 x
84.240 um before. The east column's height fixes W through the notch at 0.8 W,
so the die grows with the stop, and the strips along the east and west edges
take what is left. The figures below are of the last run, which run 04
routes.

========================================  ====================  ====================
Quantity                                  Run 02                Run 04
========================================  ====================  ====================
Die (um)                                  395.928 x 633.420     404.028 x 646.380
Die area (um2)                            188,092               195,867
Strip along the south edge (um)           11.976                11.976
Strip under the notch (um)                28.014                28.014
Strip along the north edge (um)           11.964                11.964
Channel along the notch (um)              11.964                11.934
Channels between stops (um)               12.000                12.000
Channel between the columns (um)          11.952                11.952
Strip along the east edge (um)            19.968                23.124
Strip along the west edge (um)            8.016                 11.232
Placed cells, taps aside                  34,406                35,525
Setup WNS / TNS at 833 ps (ps)            0.0 / 0.0             0.0 / 0.0
Hold WNS (ps)                             29.0                  25.7
Global route overflow (tracks)            0                     4
Placement run time (s)                    68                    111
========================================  ====================  ====================

The 4 tracks of overflow at placement are single M6 wires in four gcells of
no M6 capacity over W1, at x 85.5 and 95.2 um. Global routing after
the tree ends with none on the real capacity (run 04).
