.. ============================================================================
.. plan.rst  Floorplan, clocking and budgets of Ostracod-ARB
.. ============================================================================

================================
Ostracod-ARB implementation plan
================================

1 Design
========

Ostracod-ARB is built in ASAP7 as one hardened partition, ``ring_stop``,
placed eight times inside the top level ``ostracod_arb``. Each stop contains
its logic and eight ``fakeregfile_128x64`` SRAMs. The top contains the link
ingress and egress, the configuration registers, the clock divider, the reset
stages and the repeaters of every bus between the stops and to the pins.
Partitions route on M1 to M6 and the top on M1 to M7. The ports, registers and
behaviour are those of the interface specification.

The base revision signs off with ``clk`` at 1.15 GHz. After netlist freeze a
timing ECO on the routed databases raises ``clk`` to 1.2 GHz (section 12). The
RTL is pipelined for 1.2 GHz from the start.

2 Size
======

2.1 Planned size
----------------

The planned size of each level is below. The whole block comes to about
323,000 cells and 64 SRAMs as placed.

=========  ================  ==========  =================  ==========
Level      Module            Placements  Cells each         SRAMs each
=========  ================  ==========  =================  ==========
Partition  ``ring_stop``     8           37,000             8
Top        ``ostracod_arb``  1           27,000 of its own  none
=========  ================  ==========  =================  ==========

2.2 Buffer depth
----------------

``BUFFER_DEPTH`` sets the entries of each ring input buffer and moves the
stop's size most. It is set at 6 and may be set from 2 to 8. Depth 6 keeps
every hop at one flit per cycle with one entry to spare over the five-cycle
credit loop (section 7.1). Each entry of depth holds 8 x 138 = 1,104 bits in a
stop, and synthesis measured 1,128 registers per entry (run ring_stop-02).

The storage that the interface specification names sets a floor on the
stop's flop count. At depth 6 it is as follows, before output registers and
control.

===========================  =======  ====  =====
Storage                      Entries  Bits  Flops
===========================  =======  ====  =====
Ring input buffers           8 x 6    138   6,624
Ring boundary registers      2        140   280
Host request FIFO            4        134   536
SRAM queue prefetch buffers  4 x 2    128   1,024
Total                                       8,464
===========================  =======  ====  =====

The depth was chosen after the first synthesis as the one that brings the
stop nearest 37,000 cells. That synthesis gave the counts below (run
ring_stop-02), with the eight SRAMs counted as cells and their 2,201.5 um2 of
Liberty area included.

======  ======  =========  ==========  ========
Depth   Cells   Registers  Area (um2)  SLVT (%)
======  ======  =========  ==========  ========
4       32,873  10,137     7,601.8     8.9
6       36,634  12,393     8,448.3     8.3
8       39,904  14,649     9,255.5     8.1
======  ======  =========  ==========  ========

Depth 6 was kept. The current synthesis of each level gives the figures
below, standard cells only (``build/ring_stop/synth`` and
``build/ostracod_arb/synth`` reports). The stop's 280 more registers than at
the first synthesis are its two boundary registers.

========================  ====================  ============================
Figure                    ``ring_stop``         ``ostracod_arb`` (own logic)
========================  ====================  ============================
``BUFFER_DEPTH``          6                     not used
Cells                     37,388 and 8 SRAMs    23,167
Standard-cell area (um2)  6,334.5               3,528.7
Flops                     12,673                6,449
SLVT cells (%)            8.4                   1.5
========================  ====================  ============================

The first synthesis of the top gave 22,128 cells and 6,369 registers (run
ostracod_arb-01). At synthesis the stop is 1% above its planned 37,000 cells
and the top 14% below its planned 27,000.

3 Outline
=========

3.1 Die
-------

The die is a rectangle ``W`` wide and ``1.6W`` tall, with its northeast
quarter (``W/2`` wide, ``0.8W`` tall) notched out for the cube's test and
repair controller. Its area is ``1.2 W^2``. The remaining three quadrants hold
nine slots of one stop's size, three in each (section 4).

3.2 Stop outline
----------------

The east column below the notch sets the stop's outline. Its height ``0.8W``
holds three stops and four channels (along the south edge, two between the
stops, and one under the notch for E2's ring pins). Its width ``W/2`` holds one
stop and the channel between the columns. With every channel at the 12 um
limit, a stop is ``w = W/2 - 12`` wide and ``h = (0.8W - 48) / 3`` tall.

The stop holds its standard cells, of area ``A_cells``, and eight SRAMs of
8.36 x 33.6 um (2,247 um2 together) at 62% utilization. Its outline must
therefore have the area ``A_stop = (A_cells + 2,247) / 0.62``. Setting
``w * h = A_stop`` and solving for the die width gives, in um,

``W = 42 + sqrt(324 + 7.5 * A_stop)``

The outline is set by the stop's floorplan from the measured cell area after
the scan swap. The stop's width is rounded to a multiple of 0.432 um (8 sites and
9 M5 tracks) and its height to a multiple of 2.16 um (8 rows and 45 M4 tracks),
so that it spans whole sites, rows and tracks.

3.3 Planning estimate
---------------------

The planned 37,000 cells and eight SRAMs were estimated at about 7,400 um2, a
stop of about 12,000 um2. The formula gives ``W`` = 342.5 um for 12,000 um2, which is
rounded up to 345 um for the estimate below.

==========================  ========================  ===========
Quantity                    Formula                   Estimate
==========================  ========================  ===========
Die width                   ``W``                     345 um
Die height                  ``1.6W``                  552 um
Die area                    ``1.2 W^2``               142,830 um2
Stop width                  ``W/2 - 12``              160.5 um
Stop height                 ``(0.8W - 48) / 3``       76.0 um
Stop area                   ``w * h``                 12,198 um2
Cells and SRAMs at 62%      ``0.62 * w * h``          7,563 um2
Standard cells at 62%       ``0.62 * w * h - 2,247``  5,316 um2
Mean area per planned cell  ``5,316 / 37,000``        0.144 um2
==========================  ========================  ===========

For comparison, a die 320 um wide gives a stop of 148 x 69.3 um, which would
hold the same 7,400 um2 at 72% utilization.

3.4 SRAM row
------------

The eight SRAMs stand in one row along the stop's north edge, flush with its
northeast corner. Two columns of four would be 134.4 um tall, more than the
stop. Each queue's two macros form a pair, the low half mirrored and the high
half in base orientation, so that their pins (all on one edge, on M4) face a
16.2 um gap between them that holds the queue's logic. The four pairs take
131.7 x 33.6 um.

3.5 Measured outline
--------------------

The stop's floorplan applies the formula of section 3.2 to its cells after
the scan swap (``build/ring_stop/logs/floorplan.log``). The stop's cells
came out 37% larger than the planning estimate, so the formula gives a wider
die than 345 um. The top's floorplan then widens the strip under the notch
from 12 um to 28 um, because that strip is the only way into the east column
for the notch hop and the host sides of E0 to E2 (1,160 wires, section 6.3).
The east column's height ``0.8W`` is therefore the strip along the south edge,
three stops, two 12 um channels and the 28 um strip, which sets ``W``
(``build/ostracod_arb/logs/floorplan.log``).

=================================  ============================  ======================
Quantity                           Value                         Source
=================================  ============================  ======================
``A_cells`` after the scan swap    7,258.3 um2                   stop floorplan
``A_stop``                         15,331 um2                    stop floorplan
``W`` from section 3.2             381.6 um                      stop floorplan
Stop ``w`` x ``h`` after rounding  178.848 x 86.400 um           stop floorplan
Stop utilization at the floorplan  61.5%                         stop floorplan
Stop utilization placed, routed    64.8%, 68.6%                  stop build figures
``0.8W`` of the east column        323.190 um                    top floorplan
Die ``W`` x height                 404.028 x 646.380 um          top floorplan
Notch                              202.014 x 323.190 um          top floorplan
Die area                           195,866.7 um2                 top floorplan
=================================  ============================  ======================

The die is 59.0 um wider than the planning estimate. About 37 um of that comes
from the stop's measured area and 22 um from the wider strip under the
notch.

4 Slots and ring
================

4.1 Slots
---------

The west column holds slots W0 (south) to W5 (north). The east column holds
E0 to E2 below the notch. W2 is the top region, at the inner corner of the
notch, where the top's own logic sits, so every host bus is at most two slots
long. The positions below are those that the top's floorplan builds
(``build/ostracod_arb/logs/floorplan.log``), with ``x`` from the west edge and
``y`` from the south edge.

====  ===========  =============  ===========  ==================  ==================  ======  ==========
Slot  Instance     Ring position  Orientation  x (um)              y (um)              Vaults  Vault pins
====  ===========  =============  ===========  ==================  ==================  ======  ==========
W0    ``u_stop0``  0              R0           11.232 to 190.080   12.000 to 98.400    0, 1    west edge
W1    ``u_stop1``  1              MY           11.256 to 190.104   110.400 to 196.800  2, 3    east edge
W2    top region                               11.232 to 190.104   196.800 to 351.216
W3    ``u_stop2``  2              R0           11.232 to 190.080   351.216 to 437.616  4, 5    west edge
W4    ``u_stop3``  3              R0           11.232 to 190.080   449.616 to 536.016  6, 7    west edge
W5    ``u_stop4``  4              R0           11.232 to 190.080   548.016 to 634.416  8, 9    west edge
E2    ``u_stop5``  5              R180         202.056 to 380.904  208.776 to 295.176  10, 11  east edge
E1    ``u_stop6``  6              R180         202.056 to 380.904  110.376 to 196.776  12, 13  east edge
E0    ``u_stop7``  7              R180         202.056 to 380.904  11.976 to 98.376    14, 15  east edge
====  ===========  =============  ===========  ==================  ==================  ======  ==========

R0 is the base orientation, MY is mirrored east to west and R180 is rotated by
180 degrees. Every stop sits on the top's M4 and M5 tracks, so MY and R180
are offset by 24 nm from R0. The east column starts at the notch's west edge
and the west column one 12 um channel west of it, so the channel between the
columns and the one along the notch's west edge are both at the limit. The
strip that this leaves along the die's west edge, 11.232 um, holds the buffers
of the west vault ports, and the 23.124 um strip along the east edge those of
the east vault ports.

4.2 Channels
------------

The channels and strips as built are below (``build/ostracod_arb/logs/floorplan.log``).

===========================  ==================  ==================  ==========  ==============
Channel                      x (um)              y (um)              Width (um)  Runs
===========================  ==================  ==================  ==========  ==============
South edge                   0 to 404.028        0 to 11.976         11.976      east to west
W0 to W1, below E1           0 to 404.028        98.400 to 110.400   12.000      east to west
Above E1                     202.014 to 404.028  196.776 to 208.776  12.000      east to west
Under the notch              202.014 to 404.028  295.176 to 323.190  28.014      east to west
W3 to W4                     0 to 202.014        437.616 to 449.616  12.000      east to west
W4 to W5                     0 to 202.014        536.016 to 548.016  12.000      east to west
North, above W5              0 to 202.014        634.416 to 646.380  11.964      east to west
Between the columns          190.104 to 202.056  11.976 to 295.176   11.952      north to south
Along the notch's west edge  190.080 to 202.014  323.190 to 646.380  11.934      north to south
Along the east edge          380.904 to 404.028  0 to 323.190        23.124      north to south
Along the west edge          0 to 11.232         0 to 646.380        11.232      north to south
===========================  ==================  ==================  ==========  ==============

The channel between the columns keeps no cell rows beside W0, W1, E0 and E1,
so that it carries the W1 vault buses alone. The strips at the die's edge
exceed 12 um where their load asks for it (run record of the top's routable
floorplan).

4.3 Ring order
--------------

Clockwise runs north along the west column from W0, passes through the top
region from W1 to W3, turns around the notch from W5 to E2, runs south along the
east column, and returns west from E0 to W0 along the south channel. The
dateline is the hop from E0 (stop 7) to W0 (stop 0). The two stops of every
quadrant are neighbours on the ring: W0 and W1, W3 and W4, W5 and E2, E1 and
E0. Every hop wire, the notch hop included, is one register-to-register cycle
from the upstream ring output register to the downstream boundary register,
with repeaters in the channels and no retiming register. The credit wire has
no register either, since each register on it would lengthen the credit loop
of section 7.1 by one cycle.

5 Pins
======

5.1 Top level
-------------

The top's pins by edge are below. Pins on the west and east edges are on M4
and M6, and pins on the south edge on M5 and M7.

=====================  =============================================  =====  ============================================================
Edge                   Pins                                           Count  Order
=====================  =============================================  =====  ============================================================
South, below W0        link 0 to 3, request and response              1,040  link 0 at the west, each in a quarter of W0's width
West                   vaults 0, 1, 4 to 9                            2,080  each bus faces its stop's vault pins, port 0 south of port 1
West, beside W2        ``clk``, resets, ``div_phase``, test and scan  38     within the top region's height
East, below the notch  vaults 15, 14, 2, 13, 12, 3, 11, 10            2,080  from south to north
Notch, west edge       AXI4-Lite write channels                       59     north from 2 um above the inner corner, on M4
Notch, south edge      AXI4-Lite read channels                        53     east from 2 um beside the inner corner, on M5
=====================  =============================================  =====  ============================================================

The pin order along each edge follows the stops' port order under their
orientations, so no two vault buses cross. The buses of W1 (vaults 2 and 3)
reach the east edge through the channels below and above E1. Their pins take
36 um of the edge, centred on those channels, and the strip along the east
edge spreads the bus to them.

5.2 Stop
--------

The stop's pins in its base orientation are below. Positions along the north
and south sides are fractions of the stop's width from its west end.

=====  =========================================================  ====  =====  =============
Side   Ports                                                      Pins  Layer  Position
=====  =========================================================  ====  =====  =============
West   ``vault0_*``                                               260   M4     south half
West   ``vault1_*``                                               260   M4     north half
North  ``ring_cw_out_*``, ``ring_cw_out_credit``                  144   M5     0.10 to 0.34
North  ``ring_ccw_in_*``, ``ring_ccw_in_credit``                  144   M5     0.36 to 0.60
South  ``ring_cw_in_*``, ``ring_cw_in_credit``                    144   M5     0.10 to 0.34
South  ``ring_ccw_out_*``, ``ring_ccw_out_credit``                144   M5     0.36 to 0.60
South  ``host_*``                                                 268   M5     0.63 to 0.93
South  ``clk``, ``rst_n``, ``stop_id``, ``ctl_*``, test and scan  56    M5     0.94 to 0.995
=====  =========================================================  ====  =====  =============

Each ring input faces its output at the same place on the other side: the
pins of a direction take the M5 tracks that the straps leave free at both the
north and the south side, the nth input and the nth output at one x, so that
a hop between stacked stops of one orientation runs straight (floorplan check,
288 pairs in the stop and 1,152 at the top). The M5 straps lie on M5 track
centres, VDD and VSS 56 tracks (2.688 um) apart, so that each gap leaves the
same tracks.

Each side carries pins on one layer only. A flipped placement maps a pin at
offset ``y`` from the stop's origin to ``h - y``, and the placement origin must
bring that back onto the top's track grid. With the kit's tracks (M4 at
0.012 + 0.048k um and M6 at 0.016 + 0.064k um) M4 needs the origin plus ``h``
at 0.024 um modulo 0.048, and M6 needs it at 0.032 um modulo 0.064. Counted in
steps of 8 nm the first is odd and the second even, so no origin serves both.
M3 and M5 on the north and south sides fail the same way in steps of 6 nm.

6 Routing tracks and channels
=============================

6.1 Tracks
----------

The track counts below follow from the pitches in the kit's technology LEF.

=====  ==========  ==========  ========  ==========  ========================
Layer  Direction   Pitch (um)  In 12 um  In 9.84 um  Across a stop (160.5 um)
=====  ==========  ==========  ========  ==========  ========================
M3     vertical    0.036       333       273
M4     horizontal  0.048       250       205
M5     vertical    0.048       250       205
M6     horizontal  0.064       187       153
M7     vertical    0.064       187       153         2,507
=====  ==========  ==========  ========  ==========  ========================

An east-west channel of 12 um holds 437 signal tracks on M4 and M6, and a
north-south channel 437 on M5 and M7. M1 and M2 carry the rails and cell pins,
and M3 is left to the pin access of the repeaters. Over a stop the top has only
M7, so every east-west top-level bus runs in a channel, while north-south buses
may run over the stops.

The top's grid takes part of these tracks. A strap blocks the tracks within its
half width plus one spacing and one half wire width of its centre, which is
6 M6 tracks for a 0.288 um M6 strap, 4 M5 tracks for a 0.12 um M5 strap and
10 M7 tracks for a 0.544 um M7 strap. With straps every 2.7 um on M5 and M6 and
every 5.4 um on M7, a 12 um east-west channel keeps about 410 tracks, a 12 um
north-south channel about 400, the 9.84 um channel along the notch about 325,
and M7 across a stop about 2,210.

6.2 Buses
---------

The wire counts of the top-level buses follow from the port widths of the
interface specification.

==============  =====  ==========================================================================
Bus             Wires  Content
==============  =====  ==========================================================================
Vault bus       260    request and response, each valid, ready and 128 flit bits
Hop pair        288    both directions, each valid, 2 vc, 9 route, 128 flit bits and 4 credits
Link bus        260    as a vault bus
Stop host side  323    host ports 268, ``ctl_*`` 41, ``stop_id`` 3, ``rst_n`` 1, test and scan 10
AXI4-Lite       112    five channels
==============  =====  ==========================================================================

6.3 Channel loads
-----------------

The planned loads are below, against the tracks left after the straps. A vault
bus or a hop pair fits one channel on its own.

===========================  ===================================  =====  ======  ====
Channel or area              Buses                                Wires  Tracks  Load
===========================  ===================================  =====  ======  ====
South edge                   dateline hop pair                    288    410     70%
W0 to W1                     hop pair W0 to W1                    288    410     70%
Below E1                     vault 2 bus                          260    410     63%
Above E1                     vault 3 bus                          260    410     63%
North, above W5              notch hop pair                       288    410     70%
Along the notch's west edge  notch hop pair                       288    325     89%
Under the notch              notch hop pair                       288    410     70%
M7 over W0                   link buses, stop 0 host side         1,363  2,210   62%
M7 over W1                   link buses, stop 0 and 1 host sides  1,686  2,210   76%
M7 over W3                   stop 3 and 4 host sides              646    2,210   29%
Below E1, west end           vault 2 bus, stop 7 host side        583    410     142%
Above E1, west end           vault 3 bus, stop 6 host side        583    410     142%
Under the notch, west end    notch hop pair, stop 5 host side     611    410     149%
===========================  ===================================  =====  ======  ====

The last three rows did not fit. In R180 the host pins of E0, E1 and E2 face
the channel above each stop, 1 to 60 um east of the channel between the
columns, and the first placed top ended global routing with 91,441 tracks of
overflow there and along the notch's west edge (run ostracod_arb-01). The
strip under the notch was then widened to 28 um to take the notch hop and all
three east host sides, 1,160 wires at about 52 tracks per um on M2, M4 and
M6, and the channels above E0 and E1 keep the W1 vault buses. With planned
repeaters on each long bus, the same global route of the placed top had no
overflow (run record of the top's routable floorplan).

6.4 Hop lengths
---------------

The pin-to-pin lengths below are Manhattan distances along channel centres at
the planning estimate, with each ring group at the middle of its span in
section 5.2. Each hop pair crosses the same channels in both directions.

===================  =================================================  ==============  ======================
Hop                  Route                                              Clockwise (um)  Counter-clockwise (um)
===================  =================================================  ==============  ======================
W0 to W1             across W0 to W1, 90 um jog                         102             18
W1 to W3             through the top region                             202             118
W3 to W4, W4 to W5   across one channel                                 12              12
W5 to E2 (notch)     north channel, notch's west edge, under the notch  550             467
E2 to E1, E1 to E0   across one channel                                 12              12
E0 to W0 (dateline)  south edge                                         274             191
===================  =================================================  ==============  ======================

The notch hop is the longest, at about 550 um clockwise. Its wire share of the
cycle is 45% (section 8.2), 375 ps at 833 ps. At the planning rate of about
0.6 ps per um with repeaters at the slow corner it needs about 330 ps. The
lengths above are at the planning estimate.

The routed lengths below are those of the longest bit of each hop's data
(``make top-paths-ostracod_arb``, runs/ostracod_arb/14_top_paths.rst), on the
base's final database of the release run. They exceed the estimate because
each bus spreads over its stop's side and the estimate puts it at the middle.

===================  ==============  ======================
Hop                  Clockwise (um)  Counter-clockwise (um)
===================  ==============  ======================
W0 to W1             176.5           69.7
W1 to W3             311.0           207.0
W3 to W4, W4 to W5   12.4            12.1
W5 to E2 (notch)     750.7           746.7
E2 to E1, E1 to E0   12.5, 12.4      12.5, 12.1
E0 to W0 (dateline)  403.4           314.3
===================  ==============  ======================

The notch hop's data takes 371.1 ps (clockwise) and 406.1 ps
(counter-clockwise) at SS, about 0.5 ps per um, and meets setup with 90.4
ps at 869.5 ps and 54.4 ps at 833 ps; its counter-clockwise credit has the
least slack of any hop, 81.0 and 45.7 ps.

7 Ring and path timing
======================

7.1 Hop and credit loop
-----------------------

Each ring input is registered at the receiving stop's boundary before its
buffers, as the interface specification, section 6.5, fixes. A hop and its
credit take the cycles below, counted from the cycle in which the upstream
allocator grants the flit. Every step ends in a register.

=====  ==================================================================  ==========================================================
Cycle  Step                                                                Register written at the end of the cycle
=====  ==================================================================  ==========================================================
0      upstream allocator grants from registered state, spends one credit  upstream ring output register
1      flit crosses the hop wire                                           downstream boundary register
2      boundary register writes the buffer                                 downstream input buffer entry
3      downstream allocator grants the fresh head and frees the entry      downstream output register or queue, credit pulse register
4      credit pulse crosses the hop wire                                   upstream credit counter
5      upstream allocator may spend the returned credit
=====  ==================================================================  ==========================================================

The loop is five cycles, so five credits keep one flit per cycle flowing when
each downstream grant comes in the first possible cycle. Six entries keep the
full rate while a downstream grant is up to one cycle late. A hop takes three
cycles without contention (cycles 0 to 2), and the testbench measures three
(``test=latency``, ``hop_latency_cycles``).

The boundary register was added because the routed stop missed 833 ps on ring
input ports that each fanned out to the 24 entries of their buffers and to
those entries' clock gate enables (runs ring_stop-04a to ring_stop-06c). With
the register the routed stop came within 2% of 833 ps (run ring_stop-06e and
later). It costs one cycle of hop latency and one of the credit loop, and
depth 6 still covers the loop.

7.2 Rate against depth
----------------------

At depth ``d`` the loop allows ``d/5`` flits per cycle, up to one. The
throughput target is one flit per cycle at depth 6 or more and ``d/6`` below.

======  ============================  ========================
Depth   Loop limit (flits per cycle)  Target (flits per cycle)
======  ============================  ========================
2       0.40                          0.33
3       0.60                          0.50
4       0.80                          0.67
5       1                             0.83
6 to 8  1                             1
======  ============================  ========================

At depth 6 the testbench measures the full rate over three hops and at every
vault port (``test=workload``, ``hop_rate_pct`` and ``vault_rate_pct`` of
100). Depths other than 6 have not been simulated.

7.3 Link to local vault
-----------------------

A request from a link port to a vault of the link's own quadrant passes the
stages below, counted from the cycle in which the link port accepts it. The
chosen stop is the one that serves the vault, so no hop is taken.

=====  ================================================  ========================================
Cycle  Step                                              Register written at the end of the cycle
=====  ================================================  ========================================
0      link port accepts the flit                        link port register (skid buffer)
1      interleave index from the active shift            index register
2      table lookup, stop choice                         host request register at the top
3      wire to the stop, link field stamp                host request FIFO entry
4      vault request allocator grants the fresh head     SRAM queue write register
5      bypass past the empty SRAM                        prefetch head
6      head moves to the port                            vault port output register
7      vault port presents the flit
=====  ================================================  ========================================

The flit is presented seven cycles after the link port accepts it, two inside
the bound of nine, and the testbench measures seven (``test=latency``,
``local_latency_cycles``). The index is registered apart from the table
lookup so that the active table follows the active shift by one cycle
(interface specification, section 7.3). The two spare cycles can take a
register slice on a long vault bus if routed timing calls for one.

8 Port budgets
==============

8.1 Top level
-------------

The top-level budgets are the specification's limits. Each is the share of the
period taken outside the block, counted from the mean clock arrival at the port
registers, with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load.

=====================================================  ====================  =======  =========  ========
Ports                                                  Clock                 Outside  Base (ps)  ECO (ps)
=====================================================  ====================  =======  =========  ========
``link*``                                              ``clk``               50%      434.8      416.5
``vault*``                                             ``clk``               40%      347.8      333.2
AXI4-Lite ``cfg_*``                                    ``cfg_clk``           45%      782.6      749.7
``cfg_rst_n``                                          ``clk``               45%      391.3      374.9
``rst_n``, ``div_phase``                               ``clk``               40%      347.8      333.2
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  ``clk`` in ``shift``  40%      4,000      4,000
=====================================================  ====================  =======  =========  ========

8.2 Split between stop and top
------------------------------

The stop's budgets are the project's own. They are set so that every path from
a stop register to a register of another stop, of the top or outside the block
fits one period. The wire shares assume about 0.6 ps per um with repeaters at
the slow corner.

=============================================================================  ================  ===============  ============================================================
Stop ports                                                                     Outside the stop  Inside the stop  The outside share covers
=============================================================================  ================  ===============  ============================================================
``ring_D_out_*``, ``ring_D_in_credit``                                         80%               20%              top wire (45%) and the next stop's input (35%)
``ring_D_in_*``, ``ring_D_out_credit``                                         65%               35%              the previous stop's output (20%) and the top wire (45%)
``host_req_valid``, ``host_req_vault``, ``host_req_flit``, ``host_rsp_ready``  40%               60%              the top's register (20%) and up to 250 um of wire
``host_req_ready``, ``host_rsp_*``                                             70%               30%              up to 250 um of wire and the top's logic before its register
``vaultP_req_ready``, ``vaultP_rsp_valid``, ``vaultP_rsp_flit``                60%               40%              the specification's 40%, up to 145 ps of port buffer and
                                                                                                                  repeaters from W1, and the top's registers' later clock
``vaultP_req_valid``, ``vaultP_req_flit``, ``vaultP_rsp_ready``                55%               45%              the specification's 40% and up to 225 um of wire from W1
``ctl_*``, ``rst_n``, ``stop_id``                                              40%               60%              the top's register and wire
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``                          40%               60%              the top's scan path
=============================================================================  ================  ===============  ============================================================

The routed stop meets these budgets at 869.5 ps in sign-off timing, with
5.2 ps of setup at the slow corner (run ring_stop-08), and its final base and
ECO pass sign-off at 869.5 and 833 ps (runs/make_signoff_64a61d7.rst). The
figures of the top below are from the release run's final databases, timed at
SS with the stop's views and sign-off's extraction (``make
top-paths-ostracod_arb`` and ``top-paths-ostracod_arb_eco``,
runs/ostracod_arb/14_top_paths.rst). The wire and delay are those of the
class's path with the longest routed wire, from the stop's pin to the top's
register or port, or to the next stop's pin, repeaters included; the delay
is the base's.

==================  =====================  ==============  ==========================  ========================
Path                Longest top wire (um)  Its delay (ps)  Worst slack at 869.5 ps,    Worst slack at 833 ps,
                                                           base (ps)                   ECO (ps)
==================  =====================  ==============  ==========================  ========================
Notch hop           750.7                  371.1           81.0                        45.7
Host ports          610.9                  390.0           73.5                        21.2
W1 vault ports      286.3                  254.7           15.1                        11.4
Settings and reset  854.0                  455.0           82.1                        47.8
==================  =====================  ==============  ==========================  ========================

9 Clocks and modes
==================

9.1 Clocks
----------

The clocks are below. No clock is asynchronous to another.

====================  ====================  ===================  ================  ======================================
Clock                 Source                Base                 ECO               Drives
====================  ====================  ===================  ================  ======================================
``clk``               port ``clk``          869.5 ps (1.15 GHz)  833 ps (1.2 GHz)  every register but the AXI4-Lite slave
``cfg_clk``           ``clk`` divided by 2  1,739 ps             1,666 ps          the AXI4-Lite slave
``clk`` in ``shift``  port ``clk``          10 ns                10 ns             every register
====================  ====================  ===================  ================  ======================================

9.2 Modes
---------

The two modes are below.

=========  =============  ===========  =============================================================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  =============================================================================
``func``   0              0            ``clk`` and ``cfg_clk``
``shift``  1              1            ``clk`` at 10 ns, also into the ``cfg_clk`` domain through the test clock mux
=========  =============  ===========  =============================================================================

9.3 Uncertainty and variation
-----------------------------

Setup uncertainty is 25 ps and hold uncertainty 8 ps, in both modes and on both
clocks. OCV derates are 5% early and late on cells and nets. The SRAM macro has
a Liberty view at the typical corner only, so it takes 10% instead, and every
SRAM timing, power and IR figure in the project is an estimate.

9.4 Divider and phase
---------------------

The clock divider wrapper holds the divide-by-2 register, the buffer that
drives ``cfg_clk``, the test clock mux behind that buffer, and the
``div_phase`` register. ``cfg_clk`` is defined as a clock generated from
``clk`` on the buffer's output, because the tree builder does not accept a
clock defined on the register's own output. Its rising edges fall on every
second rising edge of ``clk``. A path from ``clk`` to ``cfg_clk`` or back
therefore has one ``clk`` period for setup and none for hold, and every such
path, the settings written and read by the AXI4-Lite slave included, is timed
as a single-cycle path with no exception.

``div_phase`` comes from its own ``clk``-domain register and is timed against
``clk`` at 40% of its period. The divider is held only while both resets are
low, and ``div_phase`` is then 0.

9.5 Clock tree
--------------

Each stop builds its own tree from its ``clk`` pin, once, for all eight
placements. The top's tree drives the eight stop clock pins, the top's
registers and the divider, and balances the stop pins against the top's port
registers with the insertion delay in the stop's timing view. The figures
below are at the slow corner, midway between early and late arrival, from
the hand-off's timing view sessions on the final databases (runs
ostracod_arb-10 and ring_stop-12 for the base, the ECO's databases with
sign-off's extraction for the ECO), as doc/integration.rst section 3.2 gives
them at every corner. The ECO leaves both trees as they are.

===========================================================  ================  ================
Figure (SS)                                                  Base              ECO
===========================================================  ================  ================
Insertion from ``clk`` to the top's ``clk`` registers (ps)   454.1 (mean)      454.0 (mean)
Insertion from ``clk`` to the stops' ``clk`` pins (ps)       222.6 (mean)      226.2 (mean)
Insertion from the stop's ``clk`` pin to its registers (ps)  238.2 (mean)      238.6 (mean)
Registers' largest distance from that mean in a stop (ps)    23.4              25.3
Insertion from ``clk`` to the stops' registers (ps)          460.8 (mean)      464.8 (mean)
Insertion to the ``cfg_clk`` registers (ps)                  478.3 (mean)      478.2 (mean)
===========================================================  ================  ================

The skew at the top's port registers is judged by sign-off's ``clocks``
check, which passed at both levels in both revisions in the release run
(runs/make_signoff_64a61d7.rst).

The top's hold repair loads SS and FF in one session, and a divided clock can
take the slow corner's latency at FF there. ``make
check-divided-clock-ostracod_arb`` (and ``_eco``) compares ``cfg_clk``'s
latency and hold at FF in such a session with a session with FF alone: on the
release run's build they are equal at every register end, in both revisions,
and the worst ``cfg_clk`` end reads 15.05 ps where sign-off reads 15.0 ps
(runs/ostracod_arb/13_divided_clock.rst).

On the stop's routed base before its repair (run ring_stop-08), in the
stop's own flow session, its registers lay between 276.6 and 309.4 ps at SS
(mean 289.5 ps) and between 162.3 and 187.7 ps at FF, and its SRAM clock pins
within 8 ps of the registers' mean.

10 Power grid and IR drop
=========================

10.1 Grids
----------

The stop's grid has M1 and M2 rails, M5 straps 0.12 um wide and M6 straps
0.288 um wide, with VDD and VSS alternating every 2.688 um (56 M5 tracks) on
M5 and every 2.16 um on M6. The M6 straps are the stop's only supply pins. The
rows end one row inside the stop's north and south edges, so that no rail or
via reaches past the outline. The SRAMs' supply pins
run on M4 and take vias to the M5 straps that cross them.

The top's grid has M7 straps 0.544 um wide over the whole die, VDD and VSS
alternating every 5.4 um. In the top region and the channels it adds M1 and M2
rails and M5 and M6 straps every 2.7 um for the top's cells and repeaters. Each
stop's M6 pins join the M7 straps that cross it. The M7 straps are the top's
supply pins and are fed at the chip grid's crossings.

10.2 IR budget
--------------

The static drop limit of 3% per rail is shared between the levels, because the
top carries every stop's current to the stops' M6 pins and the two drops add.
The figures in mV are at the typical corner's 0.70 V.

================  =====  =========  ==================
Level             Share  At 0.70 V  Measured from
================  =====  =========  ==================
``ring_stop``     2%     14 mV      its M6 supply pins
``ostracod_arb``  1%     7 mV       its M7 straps
Sum               3%     21 mV
================  =====  =========  ==================

Each SRAM is counted at 4 mW. Eight make 32 mW in a stop (46 mA at 0.70 V),
and the 64 of the die make 256 mW (366 mA), all drawn through the top's M7
straps. The figures below come from the sign-off power and IR checks of the
clean ``make signoff`` at commit 72bbccc (runs ring_stop-12s and
ostracod_arb-10s), with the activity of the testbench's workload at the
typical corner. They rest on the SRAM's typical-only model, so they are
estimates. The drops are read from the checks' voltage files: the largest
drop at any instance of the level, and at the top also the largest drop at
the top's own cells, apart from the one node that the check gives each stop.

=========================  =====================  =====================  =====
Figure                     ``ring_stop``          ``ostracod_arb``       Sum
=========================  =====================  =====================  =====
Power (mW)                 98.3                   821.6, each stop at    \-
                                                  98.3
Static drop, VDD (%)       1.07 (7.5 mV)          0.64 at the top's      1.71
                                                  cells (4.5 mV)
Static drop, VSS (%)       0.97 (6.8 mV)          0.72 at the top's      1.69
                                                  cells (5.0 mV)
Feed into a stop's pins    \-                     0.025 (0.17 mV) a      \-
                                                  rail, own check
=========================  =====================  =====================  =====

Both of the stop's drops are within its 2% share, the top's cells within
its 1% share, and each sum within 3%. Sign-off's IR check of the top loads
each stop as one point at its centre and reads 2.16% (VDD) and 0.93% (VSS)
there; each stop's current in fact enters through its 60 M6 pin shapes a
rail, fed by 320 V6 via arrays (6,720 VDD and 7,140 VSS cuts), which the
project's ``make check-stop-feed`` counts: their drop is 0.025% a rail. The
check's reading stands in signoff/pending (run record
``runs/ostracod_arb/11_clean_signoff.rst``).

11 Scan and clock gating
========================

11.1 Chains
-----------

Every register is a scan flop. Flops are swapped for scan flops when the
floorplan is made and stitched by location after global placement. The stop's
chains are stitched again after its clock tree, one leaf net after the other,
so that neighbours on a chain share their clock path (run ring_stop-03b). A
stop has 4 chains and the top 16. Top chain ``c`` runs from ``scan_in[c]``
through chains ``2(c mod 2)`` and ``2(c mod 2) + 1`` of stop ``c >> 1`` first,
and then through a share of the top's own flops to ``scan_out[c]``, as the
interface specification, section 9, fixes. A lockup latch sits at every change
of clock branch, and the divide-by-2 register ends the last chain.

With ``F_stop`` scan flops in a stop and ``F_top`` in the top's own logic, and
the chains balanced, the lengths are

- ``L_stop = ceil(F_stop / 4)`` for a stop chain, and
- ``L_top = 2 * L_stop + ceil(F_top / 16)`` for a top chain.

One load takes ``L_top`` shift cycles of 10 ns. The figures below are those
of the scan netlists. The stop's chains are from its routed database, where
the scan shift simulation passed through all four (runs ring_stop-07b and
ring_stop-08). The top's are as stitched at its placement
(``build/ostracod_arb/logs/place.log``). The top's scan shift simulation
(``make scan-ostracod_arb``, on the routed database with the stop's netlist)
shifted through all 16 chains with no mismatch in the release run of commit
64a61d7, with shift lengths of 6,739 and 6,740 cycles, and 6,741 for chain
15.

===========================  ===============================================
Figure                       Value
===========================  ===============================================
``F_stop``                   12,673
``F_top``                    6,449
``L_stop``                   3,169 (chains of 3,168 and 3,169)
Top's flops per top chain    403, and 404 on chain 15
``L_top``                    6,741
Shift time of one load (us)  67.4
===========================  ===============================================

11.2 Clock gating
-----------------

Every clock gate sits in the ``clock_gate`` wrapper, and its test enable is
driven by ``scan_en`` or ``test_mode``. The ring input buffers, the host request
FIFO, the SRAM queue registers and the output registers are gated per entry.

12 Timing closure and the late change
=====================================

12.1 Revisions
--------------

Both revisions are delivered.

========  ===================  ===========  =======================================
Revision  ``clk``              ``cfg_clk``  Databases
========  ===================  ===========  =======================================
Base      869.5 ps (1.15 GHz)  1,739 ps     built from the frozen RTL and scripts
ECO       833 ps (1.2 GHz)     1,666 ps     the base databases after the ECO rounds
========  ===================  ===========  =======================================

12.2 RTL freeze
---------------

The RTL is frozen at commit 4807fab, the last commit that changed ``rtl/``.
Both levels and both revisions are laid out from it (runs ring_stop-15 and
ostracod_arb-13, with their ECO rounds; runs/frozen_outline.rst). From the freeze on, a change of
function goes into both revisions together, as an ECO on the routed databases
or as a new layout run of both, and the final netlists are proved equal to
the changed RTL.

The outlines below are those of the freeze, and both levels keep them. With
the netlist of commit 4807fab the utilization rule would give the stop an
outline one placement step wider (179.280 um); the floorplan keeps the frozen
178.848 x 86.400 um, 61.9% at the floorplan, and places the outputs whose pins
lie over the SRAM row under their pins (runs/frozen_outline.rst, section 1).

The outline that the utilization rule of section 3.2 gives is below. It comes
from the floorplans of runs ring_stop-08 and ostracod_arb-07, and the
floorplan check of the placed top reads the same figures.

=====================================  =====================
Quantity                               Value
=====================================  =====================
Die width ``W``                        404.028 um
Die height ``1.6W``                    646.380 um
Notch (northeast quarter) removed      202.014 x 323.190 um
Area of the notched outline            195,866.7 um2
Stop outline                           178.848 x 86.400 um
Stop area                              15,452.5 um2
Stop utilization at the floorplan      61.51%
=====================================  =====================

12.3 Trial gate
---------------

The trial netlist is accepted when placed setup at the slow corner, with scan
flops, clock gates, OCV and uncertainty, is within 5% of 833 ps. The worst
placed path may then be 874.7 ps, a WNS of -41.7 ps at 833 ps.

12.4 Base flow margin
---------------------

A placed path of 874.7 ps misses even the base period, and the ECO could not
recover 42 ps and the loss of routing within its limit. The base flow therefore
runs every stage from synthesis to routing at 833 ps, and signs off at
869.5 ps.
The difference, 36.5 ps, is its setup margin. The routed base must be within
2% of 833 ps, a worst path of at most 849.7 ps and a WNS of at least -16.7 ps at
833 ps, before the first ECO round.

The trial placements passed the gate, the stop at -33.0 ps (run ring_stop-02)
and the top at -31.6 ps (run ostracod_arb-01). The routed stop is within 2% of
833 ps at -13.5 ps, and at 869.5 ps it reads -0.7 ps in the flow's own
extraction and passes sign-off timing with 5.2 ps of setup (run ring_stop-08).
Its figures rest on the SRAM's typical-only model and are estimates. The
routed top meets 833 ps in the flow's own extraction with a WNS of 0.0 ps and
hold of 5.0 ps at the fast corner (run ostracod_arb-07), so it is within the
2% before any ECO round.

12.5 ECO limits
---------------

The ECO works on the routed base databases within the limits below.

===================================  =============  ================
Limit                                ``ring_stop``  ``ostracod_arb``
===================================  =============  ================
Instances resized, swapped or added  at most 4%     at most 4%
At the planned cell counts           1,480          1,080
At the final bases' counts           1,813          1,881
SLVT share of cells after the ECO    at most 32%    at most 32%
===================================  =============  ================

RTL, outlines, pins, macros, power grid and clock tree stay frozen. The stop's
ECO is made once, on the one ``ring_stop`` database, and holds for all eight
placements, since every placement has the same budgets (section 8.2). The
counts are the final bases' cells, taps and fill aside: 45,328 at the stop
(run ring_stop-12) and 47,026 at the top (run ostracod_arb-10), both of the
clean build of commit 72bbccc.

12.6 ECO rounds
---------------

A round (``flow/eco/round.tcl`` with ``flow/ring_stop/eco.tcl`` or
``flow/ostracod_arb/eco.tcl``, one make stage each) reads its start database
with sign-off's own extraction of it at SS and FF, repairs slew and load,
setup at SS and hold at FF (8 ps uncertainty, 5% OCV, 5 ps of hold margin) by
sizing, Vt swap and buffers, keeps every start cell in its place, routes only
the nets of changed cells, and fails on any router marker or on a total over
4%. The top reads the ECO'd stop's views. Each round's row is in
runs/runs.csv, and the records are runs/ring_stop/12_eco.rst and
runs/ostracod_arb/12_eco.rst. Setup is at SS and hold at FF, in ps, on
sign-off's extraction, from the flow's timer one corner a session.

=====  ================  ==========  ==========  ==========  ======================  ===========
Round  Level             Setup WNS   Setup TNS   Hold WNS    Cells changed (total)   Share
=====  ================  ==========  ==========  ==========  ======================  ===========
Base   ``ring_stop``     -4.0        -10.8       +1.9        0                       0
1      ``ring_stop``     -5.7        -21.6       +4.0        47 (47)                 0.10%
Base   ``ostracod_arb``  -9.8        -51.8       -1.5        0                       0
1      ``ostracod_arb``  -23.5       -30.6       +5.9        342 (342)               0.73%
2      ``ostracod_arb``  0.0         0.0         +5.9        8 (348)                 0.74%
=====  ================  ==========  ==========  ==========  ======================  ===========

What limited them:

* The stop's failing ends in the flow's timer are ring output ports, which
  sign-off passes (+26.1 ps at SS): the flow counts an output's budget from
  the reference register's early clock arrival with common-path credit and
  sign-off from its late arrival (runs/correlation.rst, section 2.2). The
  paths run from an SLVT flop at its largest size through one SLVT inverter
  to an SLVT port buffer, so nothing is left to size. Sign-off reads the
  stop's round at +11.3 ps of setup and +4.5 ps of hold.
* The top's misses are the stops' vault inputs at W1, where the link legs
  are longest. Its hold buffers there are the base's 15 ps of hold margin:
  one path kept four with 73 ps of hold at FF, and every other size of them
  was slower. A round therefore takes out one base hold buffer on a path
  that still misses setup where its end has 30 ps of hold at FF (two in
  all, listed under the ECO configuration's frozen ``except``).
* A round's own routing moves neighbours: round 1 put a rerouted net beside
  a 92 um M6 link leg, whose load rose from 16.0 to 26.0 fF on sign-off's
  extraction, and made the -24.4 ps end, which round 2 repaired.
* The rounds time SS and FF in one session, where the port budgets'
  reference register is chosen at both corners: before the take-out step a
  round read the top's last end at -0.0 ps where one corner alone read
  -0.5 ps and sign-off -1.2 ps, so a third round found nothing to repair.
  After round 2 with the step, a third round changed no cell either, and the
  ECO is two rounds at the top.
* Whole ECO sign-off: the stop's passes (runs/ring_stop/13_eco_signoff.rst);
  the top's first sequence failed only on that end (-1.2 ps), and the final
  sequence's run is SIGNOFF OPEN with 28 checks passed, setup 0.0 ps and hold
  +5.4 ps, and only the IR and mutant tool rows open
  (runs/make_signoff_cda1fbf.rst), and the release run of commit 64a61d7
  repeated it figure for figure (runs/make_signoff_64a61d7.rst). Flat timing of
  the final ECO at 833 ps passes in both modes at every corner (top to stop
  +5.1 ps, inside the stops +32.3 ps at SS).
* Sizes that did not fit in place were taken back (11 at the stop, 20 at the
  top), which left the stop's hold at +4.5 ps against the 5 ps aimed at.

13 Placed cells by kind
=======================

The specification gives about 320,000 cells and 64 SRAMs as placed. Synthesis
gives 322,271 standard cells for the eight stops and the top together, and the
finished layouts hold 423,998. This section counts the placed cells of each
level by kind, names the kinds that are larger than their cause needs, and
gives the changes that recover them; the one that was made (section 13.4.2)
is measured on the rebuilt levels in section 13.7.

13.1 Count
----------

``scripts/cell_kinds.tcl`` reads a level's final database in the layout tool
and puts every instance into exactly one kind by the way the flow names it.
The kinds must add up to the number of instances. An instance whose name no
rule takes, or whose master does not fit its name, fails the count, and the
report names it. ``make cell-kinds-LEVEL`` writes
``build/checks/cell_kinds/LEVEL.txt`` from ``build/LEVEL``, and
``CELL_KINDS_FROM=DIR`` reads ``DIR/LEVEL`` instead. ``make test-cell-kinds``
adds a buffer of an unknown name and a tie cell under a hold buffer's name to a
copy of the stop's database, and passes only when the count fails on the copy,
names both and passes on the original.

The rules are below, in the order in which they are tried.

=================  ==================================================  ==============================================
Kind               Instance names                                      Made by
=================  ==================================================  ==============================================
Fill and decap     ``FILLER_*``, ``DECAP_*``                           the fill step of ``finish.tcl``
Taps and end caps  ``TAP_TAPCELL_ROW_*``, ``PHY_EDGE_ROW_*``           the tap step of ``floorplan.tcl``
Clock tree         ``clkbuf_*``, ``clkload*``                          the clock tree builder
Hold buffers       ``input_hold*``                                     the stop's ``clock.tcl``, behind input buffers
Hold buffers       ``hold*``                                           hold repair of every stage
Port buffers       ``input*``, ``output*``                             the port buffering of ``place.tcl``
Bus repeaters      ``bus_repeater*``                                   the top's ``place.tcl``
Other repair       ``rebuffer*``, ``split*``, ``wire*``                setup and design repair
Other repair       ``load_slew*``, ``remap*``                          slew repair, rebuilt logic cones
Scan               ``u_scan_lockup_*``                                 the top's chain stitching
Scan               ``*.u_test_clock_mux``, ``*.u_test_mode_inverter``  the clock divider wrapper
Clock tree         ``*.u_cfg_clk_buffer``                              the clock divider wrapper
Macros             any name on a block master                          the RTL
Tie cells          any name on a ``TIEHI`` or ``TIELO`` master         the tie repair of ``floorplan.tcl``
Clock tree         an RTL name on an ``ICG`` master                    the clock gate wrapper
Synthesized logic  ``_N_`` or a hierarchical RTL name                  synthesis, and the scan swap
=================  ==================================================  ==============================================

Scan flops keep the names of the flops that they replace, so they count as
synthesized logic, and the report gives their number apart. With the
synthesized netlist beside the database, the report also counts the
synthesized cells that were kept, swapped, resized or taken out. With the
level's extraction it times each chain of hold buffers at the fast corner
(section 13.4). The count reads the database of any stage after the
floorplan as well.

13.2 Counts of the finished levels
----------------------------------

The figures below come from the final databases of runs ring_stop-08 and
ostracod_arb-07, read from kept copies of them while the build folders were
being rebuilt.
The stop's counts hold for each of its eight placements. Area is the masters'
outline area.

=====================  ===============  ==================  ===============  ==================
Kind                   Stop cells       Stop area (um2)     Top cells        Top area (um2)
=====================  ===============  ==================  ===============  ==================
Synthesized logic      36,787           7,249.4             22,917           3,994.2
of which scan flops    12,673           4,653.8             6,449            2,357.8
Scan                   0                0                   20               4.1
Clock tree             1,069            224.4               410              101.1
Hold buffers           4,080            346.7               9,722            810.7
Bus repeaters          0                0                   2,904            762.1
Other repair           3,151            320.2               6,450            716.2
Port buffers           1,417            115.8               5,309            510.7
Tie cells              524              22.9                42               1.8
Placed cells           47,028           8,279.4             47,774           6,901.0
Taps and end caps      2,574            75.1                12,702           370.4
Fill and decap         158,899          4,446.1             2,059,771        59,813.2
Macros                 8                2,247.2             8                123,619.7
All instances          208,509          15,047.7            2,120,255        190,704.4
=====================  ===============  ==================  ===============  ==================

"Placed cells" leaves out taps, end caps, fill and macros, as the run tables
do, and equals their 47,028 and 47,774. The parts of the larger kinds are
below.

=================================================  ==========  ==========
Part                                               Stop cells  Top cells
=================================================  ==========  ==========
Clock tree buffers                                 995         343
Clock gates                                        74          66
Divider clock buffer                               0           1
Lockup latches                                     0           18
Test clock mux and its inverter                    0           2
Hold buffers behind the input port buffers         714         0
Hold buffers of repair                             3,366       9,722
Setup rebuffering                                  2,706       2,189
Slew repair (``load_slew*``)                       86          4,031
Rebuilt logic cones (``remap*``)                   359         230
Input port buffers                                 731         2,653
Output port buffers                                686         2,656
End caps                                           1,672       8,692
Taps                                               902         4,010
=================================================  ==========  ==========

Against the synthesized netlists, the stop keeps 20,380 instances as synthesis
left them, its eight SRAMs among them, 13,408 changed by the flow's scan swap
and the clock gates' SLVT twins, 3,081 resized or moved to the other Vt by
repair and 527 taken out or rebuilt. Layout added 10,167 of its placed cells.
The top keeps 13,403 with its eight stops, has 7,638 swapped by the flow,
1,955 resized and 179 taken out, and layout added 24,786 of its placed cells.
No fill cell is a decap, and the kit's tap cell serves as the end cap.

13.3 Total against the specification
------------------------------------

The block's totals, eight stops and the top, are below against the
specification's 320,000 cells as placed.

==========================================  =======  ===============
Count                                       Cells    Against 320,000
==========================================  =======  ===============
Synthesized netlists (8 x 37,388 + 23,167)  322,271  +0.7%
Synthesized logic as placed                 317,213  -0.9%
Placed cells (8 x 47,028 + 47,774)          423,998  +32.5%
Placed cells with taps and end caps         457,292  +42.9%
SRAMs                                       64       as specified
==========================================  =======  ===============

The logic alone meets the specification's figure. Layout adds 106,785 placed
cells to it, made up as follows over the whole block.

========================  ==============  =======  ======
Kind                      Eight stops     Top      Block
========================  ==============  =======  ======
Hold buffers              32,640          9,722    42,362
Other repair              25,208          6,450    31,658
Port buffers              11,336          5,309    16,645
Clock tree                8,552           410      8,962
Tie cells                 4,192           42       4,234
Bus repeaters             0               2,904    2,904
Scan                      0               20       20
========================  ==============  =======  ======

Each level stays within the ``cells`` bar of its locked limits, the stop at
47,028 of 74,000 and the top at 47,774 of 54,000.

13.4 Hold buffers
-----------------

Hold buffers are the largest kind that layout adds. The count traces each
hold buffer back through the flow's own buffers to the start of its path and
forward to its ends, and times the chains of hold buffers at the fast corner
on the level's own extraction. Every path through a chain keeps at least the
chain's least hold slack, so buffers could leave a chain, the quickest first,
while their delays add up to no more than that slack less the flow's 5 ps hold
margin. This measure ignores the load and slew that a removed buffer leaves
behind, and a branching chain counts low. It is an estimate from the finished
layout, not a rebuilt one.

The stop's hold buffers, by path (run ring_stop-08), are below.

================================================  =======  ===========  ==========  ==========
Path                                              Buffers  Least slack  Median      Spared by
                                                           (ps)         slack (ps)  the slack
================================================  =======  ===========  ==========  ==========
Vault response flits to registers                 906      15.1         19.5        234
Register to the next scan flop's SI               655      10.3         20.8        362
Counter-clockwise ring input flits to registers   498      14.6         27.5        193
Clockwise ring input flits to registers           460      17.2         21.2        124
Register outputs into logic                       353      14.1         39.5        271
Logic to registers                                351      20.0         26.7        318
Host request flits to registers                   292      19.3         31.3        165
Logic to SRAM write data                          290      23.5         49.5        265
25 other paths                                    275      12.1                     148
All                                               4,080    10.3                     2,080
================================================  =======  ===========  ==========  ==========

The top's hold buffers, by path (run ostracod_arb-07), are below.

================================================  =======  ===========  ==========  ==========
Path                                              Buffers  Least slack  Median      Spared by
                                                           (ps)         slack (ps)  the slack
================================================  =======  ===========  ==========  ==========
Stop vault request flits to the vault ports       6,329    31.6         92.2        6,329
Register to the next scan flop's SI               1,344    9.9          23.2        1,000
Logic to registers                                909      16.0         37.4        786
Vault response flits to the stops' pins           822      9.0          24.3        573
22 other paths                                    318      9.2                      284
All                                               9,722    9.0                      8,972
================================================  =======  ===========  ==========  ==========

The same count on the databases of the earlier stages shows where they came
from.

=====================================  ===========  ===========  ====================
Stage of run                           Stop hold    Top hold     Top, on vault request
                                       buffers      buffers      flit outputs
=====================================  ===========  ===========  ====================
Clock tree and repair                  3,494        2,389        906
Global route and its repair            not kept     9,646        6,329
Routed, after the routed repair        4,080        9,722        6,329
=====================================  ===========  ===========  ====================

The stop's clock stage added 715 of its buffers behind the input port buffers
and 2,779 by repair, and its route stage the other 586.

13.4.1 Cause
~~~~~~~~~~~~

Every stage of both levels repairs hold with a 5 ps margin on the wires of
that stage. At the top the early stages read the clock tree on estimated
wires, and the estimate puts the top's registers later than extraction does,
by more than it puts the stops' clock pins. The table below gives the mean
clock arrival of the top's registers, which the port budgets count from, and
the arrival at ``u_stop0/clk``, both at the fast corner, read again on the
kept databases of run ostracod_arb-07.

==================================  ==================  ===============  ==========
Database and wires                  Top registers mean  ``u_stop0/clk``  Difference
==================================  ==================  ===============  ==========
Clock stage, placement estimate     346.8 ps            147.4 ps         199.4 ps
Global route stage, route estimate  372.2 ps            171.3 ps         200.9 ps
Final, extraction                   304.2 ps            134.5 ps         169.7 ps
==================================  ==================  ===============  ==========

A vault request output is launched by a stop register and must reach the
vault port no earlier than the top's mean arrival plus the 8 ps uncertainty,
since the port's minimum output delay is 0, as the locked limits require. On
the estimates the stop's registers came about 30 ps earlier against that
reference than they do on extraction. The global route stage's hold repair
found these outputs within its margin (worst 0.088 ps at
``vault12_req_flit[103]``) and added 7,117 hold buffers, 5,423 of them on
these outputs. On extraction the same outputs keep 31.6 to over 100 ps of
hold slack. One of them at the fast corner, with its buffers, is below::

     128.9  clock network delay to u_stop6/clk
     335.9  u_stop6/vault0_req_flit[103]
     347.9  output3624/Y (BUFx2)
     432.6  hold66419 to hold71825, seven buffers, 84.7 ps
     322.3  data required time (reference register, late, with uncertainty)
     111.0  slack (MET)

Without its seven buffers this output would keep about 26 ps. The stop
shows the same effect more weakly: every chain keeps at least 10.3 ps and
most of them 20 to 30 ps, where 5 ps is asked, because the wires of routing
add delay to the short paths that the clock stage padded.

13.4.2 Change: hold repair on extracted wires only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels already repair hold with the 5 ps margin on extracted routes in
the route stage (the layout tool's own step in ``tools/``). The change, made
at commit c719236, takes hold repair out of the stages before it, by deleting
the line ``repair_timing -hold -hold_margin 5`` from the scripts below.
Section 13.7 gives the rebuilt levels' counts.

======================================  =====================================
Script                                  Place of the line
======================================  =====================================
``flow/ostracod_arb/clock.tcl``         repair after the tree
``flow/ostracod_arb/global_route.tcl``  repair on the global routes
``flow/ring_stop/clock.tcl``            repair after the input hold buffers
``flow/ring_stop/route.tcl``            repair on the global routes
======================================  =====================================

By the measure above this would spare up to 8,972 of the top's 9,722 hold
buffers and 2,080 of each stop's 4,080, 25,612 placed cells over the block.
The routed repair would then add the buffers that extraction shows to be
needed, about 750 at the top by the same measure, on routed wires that it
routes again. Three risks come with it and must be checked on a rebuild of
both levels. The route stage runs longer. Hold buffers added late on long
input nets broke the slew limit in run ring_stop-07b, which the routed repair
now mends with slew and load in the same rounds. The scan flops' SI paths are
timed here in the functional mode only, and the shift mode must be read in
sign-off. A milder form keeps the early hold repairs at ``-hold_margin 0`` and
leaves the 5 ps to the routed repair. It would spare less, about half a
buffer per chain.

The base databases are rebuilt from these scripts, so the change must land
before the base is frozen for the ECO. A path that loses hold buffers also
gains setup slack, which the ECO at 833 ps can use.

13.4.3 Not made: minimum input delays of the stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This change was not made. It rests on arrival times at the top, which every
rebuild of the top moves, and it would need flat hold timing into every stop
to stand; its estimated gain is 354 cells a stop. It is kept here as analysed
on runs ring_stop-08 and ostracod_arb-07.

Every input of the stop has a minimum input delay of 0, counted from its
reference register. The stop's budgets are the project's own (section 8.2),
not limits of the specification. At the top, data reach a stop's pins later
than that. The table below gives the earliest arrival at each group of stop
inputs, over all eight placements at the fast corner (run ostracod_arb-07 with
the views of run ring_stop-08), less the arrival at the stop's own reference
register (the early arrival at 158.5 ps after the stop's clock pin, run
ring_stop-08).

==================================================  ===================  ==================
Stop inputs                                         Earliest arrival     Proposed minimum
                                                    after the reference  input delay
==================================================  ===================  ==================
``ring_cw_in_*``, ``ring_cw_out_credit``            20.1 ps              1% (8.7 ps)
``ring_ccw_in_*``, ``ring_ccw_out_credit``          19.8 ps              1% (8.7 ps)
``host_req_*``, ``host_rsp_ready``                  50.6 ps              4% (34.8 ps)
``ctl_*``                                           44.9 ps              4% (34.8 ps)
``rst_n``                                           78.4 ps              4% (34.8 ps)
``stop_id``                                         tied at the top      4% (34.8 ps)
``vaultP_rsp_*``, ``vaultP_req_ready``              -15.3 ps             0, unchanged
==================================================  ===================  ==================

The vault inputs come from the top's ports, whose minimum input delay of 0 is
a locked limit, so they get no credit. The change to
``constraints/ring_stop_func.sdc`` is below. The shares are added after the
other shares, and the three ``-min 0`` lines of the ring, host and control
inputs change.

.. code-block:: tcl

   # Minimum input delays, below the earliest arrival that the top gives
   set ring_min_share    0.01
   set host_min_share    0.04
   set control_min_share 0.04

   set_input_delay  {*}$outside -min [expr {$ring_min_share * $clock_period}]    $ring_inputs
   set_input_delay  {*}$outside -min [expr {$host_min_share * $clock_period}]    $host_inputs
   set_input_delay  {*}$outside -min [expr {$control_min_share * $clock_period}] $control_inputs

The sign-off configuration of the stop bounds each minimum from above, and a
named entry there may only tighten the ``*`` entry. ``signoff/ring_stop.toml``
would change as follows in the functional mode: ``*`` to
``input_pct = [4, 40]``, ``ring_*`` to ``input_pct = [1, 65]``, ``host_*`` to
``input_pct = [4, 40]``, and ``vault*`` keeps ``input_pct = [0, 60]``. Flat
timing of the top with its stops (``make flat-timing``) must then pass hold on
every path from the top and from another stop into a stop, since it times the
real hops.

Timed with these minimum delays on the same finished stop, the chain measure
spares 2,434 hold buffers instead of 2,080, so the budgets add 354 per stop,
2,832 over the block. On a rebuild they would also leave fewer host and
control inputs for the clock stage's ``input_hold`` buffers.

13.4.4 Scan chains of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top stitches its chains by location, while the stop stitches them again by
leaf of the clock tree, so that a hop between flops of one leaf needs no hold
buffer (section 11.1). The top has 1,344 hold buffers from a register to the
next scan flop's SI against the stop's 655, although it has about half as many
flops. Stitching the top's shares by leaf, with its lockup latches at the
changes of branch kept, would remove most of them. This is not estimated
apart, because the chain measure already counts 1,000 of them as spared.

13.5 Other kinds
----------------

The bus repeaters (2,904, all ``BUFx12f``, 762.1 um2 or 11% of the top's
placed area) carry the planned legs on M7 over the stops, where the top has
no other layer. On the kit's M7 (12.5 ohm and 0.147 fF per um), a 500 um leg
without its repeater would have an RC product of about 460 ps, and its edge
would far exceed the 320 ps slew limit. With the repeaters in place, run
ostracod_arb-07's whole sign-off already failed that limit at two repeater
inputs (392.4 and 325.3 ps at the slow corner). A wire of double width would
halve the resistance but take two M7 tracks over a stop, where global routing
of run ostracod_arb-07 already read 512 tracks over capacity. No repeater can
therefore be spared. The host-side repeaters keep 150 to 477 ps of setup
slack at the slow corner, so a smaller cell there would save area, not cells,
if the slew limit allows it. That is untested.

The top's 4,031 slew repair buffers sit on the long hop and host wires that
no planned repeater splits, with at least 118 ps of setup slack at the slow
corner. They mend slew, not timing, and a planned repeater in their place
would cost as many cells.

The port buffers (16,645 over the block) are required, since sign-off asks
for a buffer at each port that switches. The setup rebuffering (2,706 in each
stop and 2,189 at the top) serves setup, which the stop misses at 833 ps by
13.5 ps before the ECO (run ring_stop-08). The floorplan puts one tie cell
beside each tied pin, 512 of them at the SRAMs' write masks in each stop. One
tie for each SRAM would save 504 cells in each stop, 4,032 over the block.
Its effect on the SRAM pin access, which needed its own fixes in run
ring_stop-05, was not tried.

13.6 Estimate
-------------

The changes of section 13.4 together were estimated to spare about 28,400
placed cells, as below. All figures are estimates from the finished layouts of runs
ring_stop-08 and ostracod_arb-07, not from rebuilt ones.

============================================  ============  =======  ========
Change                                        Eight stops   Top      Block
============================================  ============  =======  ========
Hold repair on extracted wires (13.4.2)       16,640        8,972    25,612
Minimum input delays of the stop (13.4.3)     2,832         0        2,832
Placed cells after both                       356,752       38,802   395,554
Against 320,000                                                      +23.6%
============================================  ============  =======  ========

The remaining excess over the specification's figure is mostly port buffers,
the clock tree, setup and slew repair and the hold buffers that extraction
still needs, which the timing and electrical targets ask for.

13.7 Rebuilt levels
-------------------

The bases of the closure were rebuilt with hold repaired on extracted routes
only (section 13.4.2), and with the changes of run record
``runs/ostracod_arb/09_closure.rst``: the stop's slew repair 45% under the
limit, the legs over the stops split by more repeaters, and the top's hold
repair on extracted routes with 15 ps of margin, since sign-off read hold at
the stops' vault inputs 12.4 ps worse than the flow. The counts below come
from ``make cell-kinds-LEVEL`` on the clean build of ``make signoff`` at
commit 72bbccc (runs ring_stop-12 and ostracod_arb-10).

=====================  ============  ============  ============  ============
Kind                   Stop, run 08  Stop, run 12  Top, run 07   Top, run 10
=====================  ============  ============  ============  ============
Synthesized logic      36,787        36,741        22,917        23,098
Hold buffers           4,080         2,254         9,722         8,217
Other repair           3,151         3,397         6,450         6,073
Port buffers           1,417         1,417         5,309         5,309
Clock tree             1,069         995           410           569
Tie cells              524           524           42            42
Bus repeaters          0             0             2,904         3,698
Scan                   0             0             20            20
Placed cells           47,028        45,328        47,774        47,026
=====================  ============  ============  ============  ============

The block then has 8 x 45,328 + 47,026 = 409,650 placed cells, 28.0% over the
specification's 320,000 (423,998 and 32.5% before). The stop lost 1,826 hold
buffers of its 4,080. At the top the 15 ps margin brought most of the hold
buffers back (8,217 against 9,722): they now answer sign-off's reading at the
stops' vault inputs, which the flow's own extraction does not show, rather
than the estimated wires' error. A margin held to those inputs alone, or a
clock wire to each stop's clk pin that sign-off reads with less slew, would
spare most of them; neither was tried. The bus repeaters grew by 794 for the
legs that sign-off's slew reading asked to split (section 3 of the run
record).
