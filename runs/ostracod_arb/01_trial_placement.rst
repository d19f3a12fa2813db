.. ============================================================================
.. 01_trial_placement.rst  First floorplan and trial placement of the top
.. ============================================================================

======================================
Run 01: floorplan and trial placement
======================================

The committed top RTL was synthesized around the stop's committed timing view
and placed at 833 ps with the eight stops as macros, to judge the trial gate
(placed setup within 5% of 833 ps, a WNS of -41.7 ps at worst) and the channel
loads of the floorplan.

1 Synthesis
===========

Synthesis at the slow corner took 10 s and gave 22,128 cells of the top's own
(6,369 registers, 3,844 um2 after the scan swap), beside the eight stops. That
is 82% of the planned 27,000. Its estimate missed 833 ps by 11 ps on the path
from the reset register to ``link0_rsp_valid``.

2 Outline and slots
===================

The stop's view is 177.984 x 84.240 um. Its height came out 1 um below the
85.23 um that its own die width asks for, so the east column binds the die:
with four 12 um channels it allows a width of 375.84 um, where the width rule
would give 379.97 um. The die is therefore 375.84 x 601.02 um (169,416 um2)
with a notch of 187.92 x 300.51 um, and the channels that the width rule sets
to 9.84 um come out narrower.

======================================  ============
Channel                                 Width (um)
======================================  ============
South, between stops, north, the notch  11.948
Between the columns                     12.024
Along the notch's west edge             7.776
Strip along the east edge               5.688
Strip along the west edge               2.160
======================================  ============

The stops sit as below, x and y of the lower left and upper right corners.

========  ====  ===========  ===================  ===================
Instance  Slot  Orientation  Lower left (um)      Upper right (um)
========  ====  ===========  ===================  ===================
u_stop0   W0    R0           2.160, 11.952        180.144, 96.192
u_stop1   W1    MY           2.184, 108.144       180.168, 192.384
u_stop2   W3    R0           2.160, 312.480       180.144, 396.720
u_stop3   W4    R0           2.160, 408.672       180.144, 492.912
u_stop4   W5    R0           2.160, 504.864       180.144, 589.104
u_stop5   E2    R180         192.168, 204.360     370.152, 288.600
u_stop6   E1    R180         192.168, 108.168     370.152, 192.408
u_stop7   E0    R180         192.168, 11.976      370.152, 96.216
========  ====  ===========  ===================  ===================

3 Placement
===========

Three ways of placing the top were tried before the committed one. The first
two ran on the stop's previous view (177.552 um wide), the others on the
committed one; all at 833 ps with ideal clocks, 5% OCV and 25 ps uncertainty.

==================================================  =========  ===========  ======
Placement                                           WNS (ps)   TNS (ps)     Cells
==================================================  =========  ===========  ======
Free placement, repair of slew and load only        -512.7     -190,889     50,188
Top logic held in W2 through repair                 -411.0     -15,147      47,304
Held in W2 for global placement only                -354.1     -153,517     42,151
Held in W2 for global placement, timing repair      -40.6      -4,125       45,754
Link skid buffers free as well (committed)          -31.6      -1,504       44,948
==================================================  =========  ===========  ======

Placed freely, each link's egress stretched between the stops' host pins and
the link pins on the south edge, and its grant crossed that span on a chain of
five BUFx2 before the 128-bit multiplexer (-512.7 ps). Held in W2, the top's
logic closed among itself, but the region also kept every repeater out of W2,
so the W1 to W3 credit hop, which crosses W2, ran through the west strip, the
notch channel and the W3 to W4 channel on 160 fF of wire::

    107.1  107.1 ^ u_stop2/ring_cw_in_credit[2] (ring_stop)
    156.9  368.6 ^ max_length32557/Y (BUFx2_ASAP7_75t_L)
    196.1  564.7 ^ max_length32558/Y (BUFx2_ASAP7_75t_L)
           -411.0   slack (VIOLATED)

The region now holds the logic during global placement only, and the repeaters
of the long wires are sized for timing once it is gone. The skid buffers of the
link ports are left out of the region and settle near the link pins, so each
link's ready stays local to its port.

The committed placement took 41 s on 8 threads (global placement 30 s), the
floorplan 3 s and the congestion estimate 13 s. Its figures are below.

==========================================  =========
Figure                                      Value
==========================================  =========
Setup WNS at 833 ps (ps)                    -31.6
Setup TNS (ps)                              -1,504.1
Hold WNS (ps)                               25.8
WNS before timing repair (ps)               -429.6
Cells, taps aside                           44,948
Cell area (um2)                             6,937.8
SLVT share of cells (%)                     26.6
Stops and cells over the die (%)            75.1
Cells over the area the stops leave (%)     14.8
==========================================  =========

The trial gate passes with 10.1 ps to spare. The worst path runs from stop 0's
scan output over 300 um to ``scan_out[0]`` beside W2, which the functional mode
holds to 40% of the period like every other port::

    197.7  197.7 v u_stop0/scan_out[1] (ring_stop)
    ...
    506.4  506.4 v scan_out[0] (out)
            -31.6   slack (VIOLATED)

The other failing ends are 120 bits of the link egress output registers, fed
from ``linkN_rsp_ready`` through the skid enable, and five ``linkN_rsp_flit``
outputs.

4 Congestion
============

Global routing of the placed top ended with 91,441 tracks of overflow, 10.6%
of the die above what detailed routing can fill. The tightest place, from
(176.7, 358.0) to (179.0, 360.2) um, asked for 980% of it. The router's
line is in ``tools/log_excerpts.rst``.

The crowding lies where section 6.3 of the plan found loads over 100%: the
channel along the notch's west edge beside W3 and W4, the channel between the
columns at E0 and E1, and the east ends of the stops' south edges, where each
stop's host side of 323 wires enters a channel. A second crowd lies over the
west part of W0 and W1, where link 0 and the host side of the mirrored W1 climb
on M7. The layout is not routable as placed.

5 Early sign-off
================

The sign-off command's early run on the placed DEF passed lock, taps,
exceptions, constrained endpoints and the SDC checks in both modes (SIGNOFF
PARTIAL, 2 minutes 12 s), with a configuration written for the run. The clock
tree, routing and sign-off timing were not run, and the scan chains are not
stitched.
