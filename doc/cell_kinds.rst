.. ============================================================================
.. cell_kinds.rst  Placed cells by kind and their recovery
.. ============================================================================

13 Placed cells by kind
=======================

The specification gives about 320,000 cells and 64 SRAMs as placed. Synthesis
gives 322,271 standard cells for the eight stops and the top together, and the
finished layouts hold 423,998. This section counts the placed cells of each
level by kind, names the kinds that are larger than their cause needs, and
gives the changes that would recover them. No flow script or constraint was
changed for it.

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

13.4.2 Proposed change: hold repair on extracted wires only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels already repair hold with the 5 ps margin on extracted routes in
the route stage (the layout tool's own step in ``tools/``). The proposal takes
hold repair out of the stages before it, by deleting the line
``repair_timing -hold -hold_margin 5`` from the scripts below.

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

13.4.3 Proposed change: minimum input delays of the stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
``input_pct = [4, 40]``, and ``vault*`` keeps ``input_pct = [0, 55]``. Flat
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

13.6 Outcome
------------

The proposals of section 13.4 together would spare about 28,400 placed cells,
as below. All figures are estimates from the finished layouts of runs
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
