.. ============================================================================
.. integration.rst  Notes for placing Ostracod-ARB on the logic die
.. ============================================================================

==============================
Ostracod-ARB integration notes
==============================

1 Design
========

Ostracod-ARB is the quadrant arbiter and ring switch of the cube's logic die.
It connects four host links on its south edge to sixteen vault controllers on
its west and east edges, and takes its settings over a 32-bit AXI4-Lite port on
the edges of its notch. It is delivered as one hard macro, ``ostracod_arb``,
which contains eight placements of the ``ring_stop`` partition and 64 SRAMs:
409,650 cells as placed, eight stops of 45,328 and the top's own 47,026 (runs
ring_stop-12 and ostracod_arb-10). The behaviour at its ports is given in the
interface specification and its floorplan in the implementation plan.

Two revisions are delivered with the same outline, pins and power grid. The
base revision runs ``clk`` at 1.15 GHz and the ECO revision at 1.2 GHz. The
figures below come from the clean build of commit 72bbccc (runs ring_stop-12
and ostracod_arb-10) and from the ECO rounds made on it, which are named
"ECO round N on run ...".

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle ``W`` wide and ``1.6W`` tall with its northeast
quarter notched out, which leaves room for the cube's test and repair
controller. ``W`` follows from the measured stop outline and the channels of
the east column. The figures below give the planning estimate and the outline
that the top's floorplan builds, as the abstract view of run ostracod_arb-10
gives it.

=====================  =================  ======================
Figure                 Planning estimate  Measured
=====================  =================  ======================
Width ``W``            345 um             404.028 um
Height ``1.6W``        552 um             646.380 um
Notch, width x height  172.5 x 276 um     202.014 x 323.190 um
Area                   142,830 um2        195,866.7 um2
=====================  =================  ======================

The block is 59 um wider than planned, because each ring stop came out 37%
larger in cell area than estimated and because the channel under the notch
was widened to 28 um to carry the ring and host buses into the east column.
The outline is fixed since the RTL freeze.

The block uses every routing layer from M1 to M7 inside its outline, so
chip-level wires may cross it on M8 and M9 only. The notch holds no shape of
the block, and the abstract view leaves it open on every layer.

2.2 Pins
--------

The block has 5,350 signal pins. They are placed by edge as below, with the
layers that the abstract view of run ostracod_arb-10 gives them.

=====================  =======================================================================================================  =====  ============  =================================================
Edge                   Pins                                                                                                     Count  Layers        Order
=====================  =======================================================================================================  =====  ============  =================================================
South, west half       ``link0_*`` to ``link3_*``                                                                               1,040  M5, M7        link 0 at the west, each in a quarter of the span
West                   ``vault0_*``, ``vault1_*``, ``vault4_*`` to ``vault9_*``                                                 2,080  M4            from south to north, each facing its ring stop
West, middle           ``clk``, ``rst_n``, ``cfg_rst_n``, ``div_phase``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  38     M4, M6        beside the top region
East, below the notch  vaults 15, 14, 2, 13, 12, 3, 11, 10                                                                      2,080  M4, M6        from south to north
Notch, west edge       ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``                                                                      59     M4            north from the inner corner
Notch, south edge      ``cfg_ar*``, ``cfg_r*``                                                                                  53     M5            east from the inner corner
=====================  =======================================================================================================  =====  ============  =================================================

Each link layer should sit below the block's south edge, and each vault
controller beside the pins of its vault. ``div_phase`` leaves on the west edge
while the AXI4-Lite pins face the notch, so the chip carries ``div_phase`` to
the AXI4-Lite master. The pin coordinates are in the block's LEF view
(section 8).

3 Clocks
========

3.1 Clock input
---------------

The block has one clock input, ``clk``. It divides ``clk`` by 2 inside to
clock its AXI4-Lite slave (``cfg_clk``). No clock is asynchronous to another.

=====================  ===================  ================  ================================
Clock                  Base                 ECO               Use
=====================  ===================  ================  ================================
``clk``                869.5 ps (1.15 GHz)  833 ps (1.2 GHz)  links, vaults, ring and settings
``cfg_clk``            1,739 ps             1,666 ps          AXI4-Lite port
``clk`` in scan shift  10 ns                10 ns             every register
=====================  ===================  ================  ================================

3.2 Clock latency
-----------------

The block's clock tree runs from the ``clk`` pin to the top's registers and to
the ``clk`` pin of each ring stop, whose own tree, built once for all eight
placements, continues to its registers and SRAMs. The top's tree delivers
``clk`` to each stop's pin earlier than to its own registers by about the
stop's internal insertion, so that the registers of the stops and of the top
are clocked together. The port budgets in section 5 count from the mean
arrival of ``clk`` at the top's registers. The chip's clock tree should
deliver ``clk`` to the link layers, the vault controllers and the AXI4-Lite
master with that same arrival, which is the block's pin arrival plus the
insertion below.

The figures below were measured in the hand-off's timing view sessions
(``flow/handoff/views.tcl``, one corner each), on the final databases with the
layout tool's extraction (``build/ostracod_arb/final.odb`` of run
ostracod_arb-10 and ``build/ring_stop/final.odb`` of run ring_stop-12). Each is
the rising-edge arrival midway between early and late, with the 5% OCV
derates, from an ideal edge at the ``clk`` pin, as the sessions write it to
``build/handoff/LEVEL/REVISION/logs/clock_CORNER.rpt``. They describe the base
revision.

=========================================================  ======================  ======================  ======================
Figure (ps, base revision)                                 SS                      TT                      FF
=========================================================  ======================  ======================  ======================
``clk`` pin to the top's ``clk`` registers, mean           454.1                   342.5                   279.8
``clk`` pin to the ``cfg_clk`` registers, mean             478.3                   355.6                   286.2
``clk`` pin to the stops' ``clk`` pins, mean (min to max)  222.6 (204.6 to 240.0)  173.1 (152.2 to 193.0)  145.7 (122.9 to 166.7)
Stop's ``clk`` pin to its registers, mean (min to max)     238.2 (221.9 to 261.6)  180.1 (168.1 to 200.6)  147.0 (137.5 to 165.7)
Stop's ``clk`` pin to its SRAM clock pins, mean            227.0                   172.9                   142.0
``clk`` pin to the stops' registers, mean                  460.8                   353.2                   292.7
=========================================================  ======================  ======================  ======================

The stops' registers are clocked 6.7 ps after the top's on average at SS.

The ECO leaves both clock trees as they are. The figures of the ECO revision
below were measured in the same way on the ECO's databases (ECO round 2 of
the top's first sequence on run ostracod_arb-10, runs/ostracod_arb/12_eco.rst
section 2.1, and ECO round 1 on run ring_stop-12), with sign-off's extraction
of each, which the ECO was timed on. The top's final sequence keeps the tree's
cells and was not measured again.

=========================================================  ======================  ======================  ======================
Figure (ps, ECO revision)                                  SS                      TT                      FF
=========================================================  ======================  ======================  ======================
``clk`` pin to the top's ``clk`` registers, mean           454.0                   343.6                   281.7
``clk`` pin to the ``cfg_clk`` registers, mean             478.2                   356.6                   287.9
``clk`` pin to the stops' ``clk`` pins, mean (min to max)  226.2 (202.9 to 254.4)  177.3 (151.3 to 207.4)  150.2 (122.3 to 180.7)
Stop's ``clk`` pin to its registers, mean (min to max)     238.6 (223.1 to 263.9)  180.9 (169.6 to 203.1)  148.0 (139.0 to 168.2)
Stop's ``clk`` pin to its SRAM clock pins, mean            228.6                   174.6                   143.7
``clk`` pin to the stops' registers, mean                  464.8                   358.2                   298.2
=========================================================  ======================  ======================  ======================

The stops' registers are clocked 10.8 ps after the top's at SS. The two
revisions differ by the extraction, not by the trees. A session of the same
script on the top's base database with sign-off's extraction of it
(``build/ostracod_arb/eco/signoff_base``) gives the ECO's arrival at the
stops' pins at SS, 226.2 ps (202.7 to 254.8 ps), where the layout tool's own
extraction gives 222.6 ps (204.6 to 240.0 ps).

The ``cfg_clk`` registers are clocked through the divide-by-2 register, which
the tree clocks early so that they arrive 24 ps after the ``clk`` registers at
SS. Note that the Liberty view of the block cannot express the division. Its
checks and arcs of the ``cfg_*`` ports are referenced to ``clk``, so a timer
that reads the view gives the AXI4-Lite paths one ``clk`` period, where the
block's own constraints give them one ``cfg_clk`` period. Chip timing with the
view therefore needs a two-cycle setup path, with the hold check kept at the
launching edge, between the AXI4-Lite master and the ``cfg_*`` pins in both
directions, because the master changes its registers only on ``cfg_clk``
edges (section 3.3).

3.3 Phase output
----------------

``cfg_clk`` rises on every second rising edge of ``clk``. ``div_phase`` is 1 in
the ``clk`` cycle that ends on a rising edge of ``cfg_clk``, as below.

=============  =============  ========================================
``clk`` cycle  ``div_phase``  ``cfg_clk`` edge at the end of the cycle
=============  =============  ========================================
n              1              rising
n+1            0              falling
n+2            1              rising
n+3            0              falling
=============  =============  ========================================

The AXI4-Lite master runs on ``clk`` and takes its clock from ``clk`` and
``div_phase``. It may gate ``clk`` with ``div_phase`` as the enable of a clock
gate, or clock its registers with ``clk`` and use ``div_phase`` as their enable.
Either way its registers change only on rising edges of ``clk`` that end a
cycle in which ``div_phase`` is 1, which are the rising edges of ``cfg_clk``.
The master must not use ``div_phase`` itself as a clock.

``div_phase`` is a register output under the ``clk`` budget of section 5. It
keeps toggling while either reset alone is low. While both resets are low the
divider is held, ``cfg_clk`` stays low and ``div_phase`` stays 0.

4 Resets
========

Both resets are synchronous to ``clk`` and active low. They act only while
``clk`` runs, so ``clk`` must run during every reset. ``rst_n`` passes two
``clk`` registers before it acts, the first at the top and the second in each
stop and in the top's own logic, so the whole ``clk`` domain is in reset from
the first rising edge of ``clk`` after the edge that samples the pin low, in
every stop and at the top in the same cycle. ``cfg_rst_n`` is registered on ``clk``,
extended at the top and registered again on ``cfg_clk``.

=============  ==================================================  ===========  ================
Reset          Resets                                              Captured on  Minimum width
=============  ==================================================  ===========  ================
``rst_n``      the ``clk`` domain (links, vaults, ring, settings)  ``clk``      1 ``clk`` cycle
``cfg_rst_n``  the ``cfg_clk`` domain (AXI4-Lite slave)            ``clk``      2 ``clk`` cycles
=============  ==================================================  ===========  ================

A shorter ``cfg_rst_n`` pulse may be missed. The two resets may be released in
either order at power-up, and a warm reset may pull and release both together.
The divider is held from the second consecutive cycle in which both resets
are low, and the ``cfg_clk`` domain stays in reset for four ``clk`` cycles
after the divider restarts, so it sees rising edges of ``cfg_clk`` in reset
after such a warm reset.

The outcome of each reset alone in mid-traffic is fixed in the interface
specification, section 2.4. Note that ``rst_n`` drops every flit inside the
block, including flits accepted by a port in the two cycles before the domain
enters reset, so a link layer or vault controller that needs them must send
them again. ``cfg_rst_n`` alone leaves traffic and settings untouched. In the
first cycle after a reset ends, every ready of that domain's ports is 1.

5 Port budgets
==============

The budgets below are the share of the period that the chip may take outside
the block, counted from the mean clock arrival at the block's registers
(section 3.2), for inputs and outputs alike. They hold with a
``BUFx4_ASAP7_75t_L`` driving each input and 5 fF on each output. They are the
locked limits of the specification (``signoff/ostracod_arb.limits.toml``) and
stand in the block's constraints of each mode (``constraints/``), which the
hand-off writes out at each revision's period. Every port is registered inside
the block except ``clk``, the resets and the scan ports.

=====================================================  =====================  =======  =========  ========
Ports                                                  Clock                  Outside  Base (ps)  ECO (ps)
=====================================================  =====================  =======  =========  ========
``link*``                                              ``clk``                50%      434.8      416.5
``vault*``                                             ``clk``                40%      347.8      333.2
AXI4-Lite ``cfg_*``                                    ``cfg_clk``            45%      782.6      749.7
``rst_n``, ``div_phase``                               ``clk``                40%      347.8      333.2
``cfg_rst_n``                                          ``clk``                45%      391.3      374.9
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  ``clk`` in scan shift  40%      4,000      4,000
=====================================================  =====================  =======  =========  ========

The minimum input and output delay is 0 in every case, so the block meets hold
for any delay outside it that is not negative. The AXI4-Lite budget counts from
the rising edges of ``cfg_clk``, which the master finds with ``div_phase``.
``cfg_rst_n`` is registered on ``clk`` first and takes the AXI4-Lite share of
the ``clk`` period.

6 Supply
========

The block has one supply, VDD and VSS. Its supply pins are straps on M7,
0.544 um wide, running north to south, with VDD and VSS alternating every
5.4 um. The abstract view of run ostracod_arb-10 has 37 VDD straps and 38 VSS
straps. In the west half 18 VDD and 19 VSS straps run the whole height of the
block, and the other 19 of each run from the south edge to the notch.
The chip's grid connects to them from M8 at every crossing. Nothing inside the
block is fed otherwise. Each ring stop's supply pins are its own M6 straps,
0.288 um wide, with VDD and VSS alternating every 2.16 um, which the top's M7
straps feed inside the block.

The block's static drop limit of 3% per rail is measured from its M7 straps,
with 2% inside each ring stop and 1% in the top's grid. The chip grid's own
drop down to the M7 straps comes on top of it. The figures below are from the
sign-off power and IR checks of the clean ``make signoff`` at commit 72bbccc
(runs ring_stop-12s and ostracod_arb-10s), with the activity of the
testbench's workload at the typical corner. Every SRAM is counted at 4 mW
from a model with a typical view only, so all of them are estimates.

=====================================  ==================================================
Figure                                 Value (estimate)
=====================================  ==================================================
SRAM power, 64 x 4 mW                  256 mW
Block power                            821.6 mW, each ring stop 98.3 mW
Static drop inside the block, VDD      1.71%, the stop's 1.07% and the top's cells' 0.64%
Static drop inside the block, VSS      1.69%, the stop's 0.97% and the top's cells' 0.72%
=====================================  ==================================================

The sign-off IR check of the top loads each stop as one point at its centre
and reads 2.16% (VDD) there, which stands in ``signoff/pending``. The
implementation plan, section 10.2, gives the derivation.

7 Scan
======

Every register is a scan flop, and the block has 16 chains. Chain ``c`` runs
from ``scan_in[c]`` through two chains of ring stop ``c >> 1`` first and then
through a share of the top's own flops to ``scan_out[c]``. The test controller
drives the ports as below.

==========  =============  ===========  ================================
Mode        ``test_mode``  ``scan_en``  ``clk``
==========  =============  ===========  ================================
Functional  0              0            ``clk`` at the revision's period
Scan shift  1              1            10 ns
==========  =============  ===========  ================================

In scan shift ``clk`` also clocks the ``cfg_clk`` domain, through the test
clock mux. No capture mode is signed off. Capture is expected at the shift
period, and hold on functional paths with ``test_mode`` at 1 is not checked.
The chain lengths below are those of the routed top (run ostracod_arb-10),
with each ring stop's chains of 3,168 and 3,169 flops (run ring_stop-12). The
scan shift simulation of the whole block passed through all 16 chains in the
clean ``make signoff`` at commit 72bbccc (``build/checks/ostracod_arb/scan.log``).
The ECO adds no flop and keeps the chains.

====================================  =====
Figure                                Value
====================================  =====
Longest chain (flops)                 6,741
Shift time of one load at 10 ns (us)  67.4
====================================  =====

8 Hand-off views
================

8.1 Views
---------

``make handoff`` builds the views of both levels and both revisions from the
finished databases, into ``build/handoff/LEVEL/REVISION/`` with ``LEVEL``
``ring_stop`` or ``ostracod_arb`` and ``REVISION`` ``base`` or ``eco``. The
views are built, not committed. The targets ``handoff-LEVEL-REVISION`` build
one folder each. The databases are read, never built: a missing one stops the
target with the make target that builds it, and the ECO's final files must be
those of its last round. The builds are named by make variables
(``HANDOFF_STOP``, ``HANDOFF_ARB`` and their ``_ECO`` forms, which default to
``build/ring_stop``, ``build/ostracod_arb`` and their ``eco`` folders), and
``HANDOFF`` names the output folder. Each view is made again only when the
content of its inputs changes.

The views of one level and revision are below, with ``L`` for the level,
``CORNER`` for SS, TT and FF, and ``MODE`` for ``func`` and ``shift``.

====================  ==============================================================================
File                  Content and how it is made
====================  ==============================================================================
``L.gds``             the level's merged GDS, copied: the base's from its GDS merge, the ECO's from
                      the merge of the ECO's result, with the ECO'd stop inside the ECO'd top
``L.lef``             abstract view, pins and supply straps, written by the layout tool in a session
                      of its own; the obstructions are cut to the die outline, so that the top's
                      notch stays open, and stop at the level's highest layer (M6 in a stop, M7 at
                      the top)
``L_CORNER.lib``      timing view of each corner (SS, TT, FF), each written in a session of its own
                      with only that corner's libraries loaded, from the functional constraints
                      without ``set_driving_cell`` on the ports, because the model would count the
                      clock port's driver into every arc; the top's views read the stop's views of
                      the same revision
``L.v``               Verilog netlist of the final database, as the layout wrote it
``L_CORNER.spef.gz``  parasitics of each corner, compressed; the base's are the layout tool's
                      extraction in the finish stage, the ECO's are sign-off's extraction of the
                      ECO's last round
``L_MODE.sdc``        constraints of each mode, written out at the revision's period (``func``) or
                      at 10 ns (``shift``), with the reference register of the port budgets named
``check.txt``         the result of the hand-off check
``logs/``             session logs, the constraints that the timing views read, and the clock
                      arrival of each corner (section 3.2)
====================  ==============================================================================

The kit has one extraction rule set (``rcx_patterns.rules``, one process
corner), so the SS, TT and FF SPEF files of a level and revision hold the same
extraction, and the corners differ in the cell libraries only. Sign-off's own
extraction writes one file a corner from that rule set, and its files are
byte for byte the same. The base's timing views are made on the base's own
extraction and the ECO's on sign-off's, as the flow made each revision's
own views.

The constraints of each mode are those of ``constraints/``, as the layout tool
reads them on the final database at the slow corner and writes them out: every
budget is a plain number of the revision, and the budgets count from the
register that lies nearest the mean clock arrival, which the file names. They
keep the port drivers and loads of section 5. The ``shift`` mode has the same
10 ns period in both revisions.

``make check-handoff-LEVEL-REVISION``, which each hand-off target also runs,
holds a folder to form: every view is there and not empty, the GDS holds a
structure of the level's name, the LEF the level's macro with the Liberty's
signal pins and both supply pins, each Liberty the level's cell at its
corner's voltage (0.63, 0.70 and 0.77 V) with the three corners' timing
different and the clock-to-output of every output shorter at FF than at TT,
and at TT than at SS, the netlist the level's module, each SPEF the level's
design read to its end, and each SDC ``clk`` at the revision's period (and
``cfg_clk`` divided by 2 at the top). It also checks that each timing view
was made without port drivers and, at the top, on the stop's view of the
same corner and revision. ``make test-handoff`` passes only if the check
fails on five damaged copies of the stop's base views: a Liberty file
removed, two corners with the same timing, a FF view whose clock-to-output
delays are doubled, a period of the wrong revision, and a LEF without the
level's macro.

The clock-to-output order guards against a view written in a session with
more than one corner loaded, which gives the fast view the slow corner's
clock-to-output and hides hold misses at the level that reads it
(``scripts/check_view_corners.tcl``). Each view is written in a session of its
own, and ``make check-view-corners-ring_stop`` and
``check-view-corners-ring_stop_eco`` hold the stop's views that the top's
layout, ECO and sign-off read to the same order; ``make test-view-corners``
passes only if that check fails on a copy of the stop's views whose FF view
has its clock-to-output doubled. On the build of the release run (commit
64a61d7, run record ``runs/ring_stop/14_view_corners.rst``) every output of
every view set is in order; the closest is the stop's
``ring_cw_out_flit[103]``, at 217.3, 262.7 and 342.8 ps (FF, TT and SS) in
the base and 216.7, 261.8 and 341.1 ps in the ECO, and the top's
``link2_rsp_flit[93]``, at 484.1, 572.7 and 725.4 ps in the base.

8.2 Builds
----------

The views of each level and revision were built and checked on the clean
build of commit 72bbccc, as below. One ``make handoff`` built all four folders
in 3 minutes 40 seconds on 4 threads, with at most 1.5 GB in one session.

=====================  ==================================  =====================
Level and revision     Database                            Check
=====================  ==================================  =====================
``ring_stop`` base     run ring_stop-12                    15 of 15 items passed
``ring_stop`` ECO      ECO round 1 on run ring_stop-12     15 of 15 items passed
``ostracod_arb`` base  run ostracod_arb-10                 15 of 15 items passed
``ostracod_arb`` ECO   ECO round 2 on run ostracod_arb-10  15 of 15 items passed
=====================  ==================================  =====================

The top's ECO row is the first sequence's round 2; ``make
handoff-ostracod_arb-eco`` on the final sequence's round 2 passed 15 of 15
items as well.

The stop's Liberty and LEF views of both revisions are byte for byte those
that the flow itself wrote into the stop's ``views`` folders, which the top's
layout and ECO read.

8.3 Estimates
-------------

The kit's SRAM macro has a LEF view and a typical Liberty view but no layout,
so the GDS holds an empty cell under its name. Every figure that rests on the
SRAM's model is an estimate:

- the SRAM's delays and checks inside every timing view, which at SS and FF
  are its typical values with a 10% derate, and so every arc of a stop or of
  the block that passes through an SRAM,
- the SRAM clock pin arrival of section 3.2,
- the power and static drop figures of section 6, which count 4 mW for each
  SRAM.
