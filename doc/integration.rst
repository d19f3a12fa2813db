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
the edges of its notch. It is delivered as one hard macro, ``ostracod_arb``, of
about 323,000 cells and 64 SRAMs, which contains eight placements of the
``ring_stop`` partition. The behaviour at its ports is given in the interface
specification and its floorplan in the implementation plan.

Two revisions are delivered with the same outline, pins and power grid. The
base revision runs ``clk`` at 1.15 GHz and the ECO revision at 1.2 GHz.

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle ``W`` wide and ``1.6W`` tall with its northeast
quarter notched out, which leaves room for the cube's test and repair
controller. ``W`` follows from the measured stop outline and the channels of
the east column. The figures below give the planning estimate and the outline
that the top's floorplan builds (``build/ostracod_arb/logs/floorplan.log``).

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
The outline may still change with the stop's area until the RTL is frozen.

The block uses every routing layer from M1 to M7 over its whole area, so
chip-level wires may cross it on M8 and M9 only.

2.2 Pins
--------

The pins are placed by edge as below. Pins on the west, east and notch west
edges are on M4 and M6, and pins on the south and notch south edges on M5 and
M7.

=====================  =======================================================================================================  =================================================
Edge                   Pins                                                                                                     Order
=====================  =======================================================================================================  =================================================
South, west half       ``link0_*`` to ``link3_*``                                                                               link 0 at the west, each in a quarter of the span
West                   ``vault0_*``, ``vault1_*``, ``vault4_*`` to ``vault9_*``                                                 from south to north, each facing its ring stop
West, middle           ``clk``, ``rst_n``, ``cfg_rst_n``, ``div_phase``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  beside the top region
East, below the notch  vaults 15, 14, 2, 13, 12, 3, 11, 10                                                                      from south to north
Notch, west edge       ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``                                                                      north from the inner corner
Notch, south edge      ``cfg_ar*``, ``cfg_r*``                                                                                  east from the inner corner
=====================  =======================================================================================================  =================================================

Each link layer should sit below the block's south edge, and each vault
controller beside the pins of its vault. ``div_phase`` leaves on the west edge
while the AXI4-Lite pins face the notch, so the chip carries ``div_phase`` to
the AXI4-Lite master. The pin coordinates are in the block's LEF view.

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
``cfg_clk``            1,739 ps             1,667 ps          AXI4-Lite port
``clk`` in scan shift  10 ns                10 ns             every register
=====================  ===================  ================  ================================

The port budgets in section 5 count from the mean arrival of ``clk`` at the
block's port registers. The chip's clock tree should deliver ``clk`` to the
link layers, the vault controllers and the AXI4-Lite master with the same
arrival. The insertion delays below are not measured yet, because no routed
top has been recorded; the first routed run of the top will measure them.

===================================================  ================  ============
Figure                                               Base              ECO
===================================================  ================  ============
``clk`` pin to the port registers, mean (ps)         not measured yet  not run
``clk`` pin to the ``cfg_clk`` registers, mean (ps)  not measured yet  not run
===================================================  ================  ============

3.2 Phase output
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
``clk`` runs, so ``clk`` must run during every reset.

=============  ==================================================  ===========  ================
Reset          Resets                                              Captured on  Minimum width
=============  ==================================================  ===========  ================
``rst_n``      the ``clk`` domain (links, vaults, ring, settings)  ``clk``      1 ``clk`` cycle
``cfg_rst_n``  the ``cfg_clk`` domain (AXI4-Lite slave)            ``clk``      2 ``clk`` cycles
=============  ==================================================  ===========  ================

The two resets may be released in either order at power-up, and a warm reset
may pull and release both together. The outcome of each reset alone in
mid-traffic is fixed in the interface specification, section 2.4. Note that
``rst_n`` drops every flit inside the block, including flits accepted by a port
in the two cycles before the domain enters reset, so a link layer or vault
controller that needs them must send them again. ``cfg_rst_n`` alone leaves
traffic and settings untouched. In the first cycle after a reset ends, every
ready of that domain's ports is 1.

5 Port budgets
==============

The budgets below are the share of the period that the chip may take outside
the block, counted from the mean clock arrival at the block's port registers,
for inputs and outputs alike. They hold with a ``BUFx4_ASAP7_75t_L`` driving
each input and 5 fF on each output. Every port is registered inside the block
except ``clk``, the resets and the scan ports.

=====================================================  =====================  =======  =========  ========
Ports                                                  Clock                  Outside  Base (ps)  ECO (ps)
=====================================================  =====================  =======  =========  ========
``link*``                                              ``clk``                50%      434.8      416.5
``vault*``                                             ``clk``                40%      347.8      333.2
AXI4-Lite ``cfg_*``                                    ``cfg_clk``            45%      782.6      750.2
``rst_n``, ``cfg_rst_n``, ``div_phase``                ``clk``                40%      347.8      333.2
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  ``clk`` in scan shift  40%      4,000      4,000
=====================================================  =====================  =======  =========  ========

The minimum input and output delay is 0 in every case, so the block meets hold
for any delay outside it that is not negative. The AXI4-Lite budget counts from
the rising edges of ``cfg_clk``, which the master finds with ``div_phase``.

6 Supply
========

The block has one supply, VDD and VSS. Its supply pins are straps on M7,
0.544 um wide, running north to south over the whole block with VDD and VSS
alternating every 5.4 um. The chip's grid connects to them from M8 at every
crossing. Nothing inside the block is fed otherwise.

The block's static drop limit of 3% per rail is measured from its M7 straps,
with 2% inside each ring stop and 1% in the top's grid. The chip grid's own
drop down to the M7 straps comes on top of it. The SRAM part is an estimate at
4 mW per SRAM, from a model with a typical view only. The block's power and
drop are not measured yet; the sign-off run of the routed top will measure
them. One routed ring stop draws 98.9 mW with a static drop of 0.97% on VDD
and 1.08% on VSS inside its 2% share, estimates from its sign-off run
(``build/signoff_ring_stop_whole2.log``).

=====================================  ================
Figure                                 Value
=====================================  ================
SRAM power, 64 x 4 mW (estimate)       256 mW
Block power (mW)                       not measured yet
Static drop inside the block, VDD (%)  not measured yet
Static drop inside the block, VSS (%)  not measured yet
=====================================  ================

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
period, and hold on functional paths with ``test_mode`` at 1 is not checked. The chain
lengths below are those stitched at the top's placement
(``build/ostracod_arb/logs/place.log``), with each ring stop's chains of 3,168
and 3,169 flops from its routed database (run ring_stop-08). The scan shift
simulation of the whole block has not been run yet.

====================================  =====
Figure                                Value
====================================  =====
Longest chain (flops)                 6,741
Shift time of one load at 10 ns (us)  67.4
====================================  =====

8 Hand-off views
================

The project's Makefile builds the views below for both revisions, from the
routed databases. The ring stop's GDS, LEF, netlist, parasitics and Liberty views
of the base revision are built from its routed database (run ring_stop-08).
Those of ``ostracod_arb`` are not built yet, and no ECO revision exists yet.

=======  =======================================================  ===================================================
View     Content                                                  Corners or modes
=======  =======================================================  ===================================================
GDS      ``ostracod_arb`` with the eight ring stops merged        none
LEF      abstract of ``ostracod_arb``, pins and M7 supply straps  none
Liberty  timing model of ``ostracod_arb``                         slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 0 C)
Netlist  Verilog of ``ostracod_arb`` and ``ring_stop``            none
SPEF     parasitics of each level                                 slow and fast
SDC      constraints of each level                                functional and scan shift
=======  =======================================================  ===================================================

The kit's SRAM macro has a LEF view and a typical Liberty view but no layout,
so the GDS holds an empty cell under its name, and every SRAM timing and power
figure is an estimate.
