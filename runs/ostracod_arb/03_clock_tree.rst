.. ============================================================================
.. 03_clock_tree.rst  Clock tree of the top against the stops' insertion delay
.. ============================================================================

===========================
Run 03: clock tree of the top
===========================

The top's tree reaches its own 6,400 registers, 17 lockup latches, the
divider and the eight stops' clk pins. The stops are sinks with an insertion
delay, which their timing view gives, so the tree must reach a stop's pin
early by that much. cfg_clk has its own tree behind the divider's clock buffer.

1 Stop views before the stop's tree
===================================

The first tree was built on the stop's committed views, written from its
placement before the stop had a tree. There a stop's clk pin loads every
register of the stop (1.78 pF in the slow view) with no insertion delay, and
the tree could not drive it. The tree builder read latencies of 963.9 to
1,171.1 ps, 207.2 ps of skew and up to 2,139.7 ps of slew at a register
(``tools/log_excerpts.rst``). The path to a stop's clk pin was::

     738.1 1048.0 ^ clkbuf_leaf_7_clk/Y (BUFx12f_ASAP7_75t_L)
     181.6 1229.6 ^ u_stop4/clk (ring_stop)

Until the views of the routed stop exist, the top runs on views written in
its own build folder from the stop's clock-tree database, one corner a
session: a clk pin of 2.4 fF and an insertion delay of 240 to 307 ps at the
slow corner (early and late). Those figures are estimates; the tree is built
again on the routed stop's views.

2 Stop pins late by the early insertion delay
=============================================

The tree balanced each stop pin against the early insertion delay of the
view. The stops' registers then came about 56 ps behind the top's at the slow
corner and 38 ps at the fast one. Hold at the stop inputs failed from the
vault ports (input delay counted from the top's mean arrival), and repair
added 3,576 hold buffers, most of them in the strips beside the vault ports.

==========  ====================  =====================================
Corner      Top registers (ps)    Stop clk pins (ps)
==========  ====================  =====================================
SS          mean 478.7            228 to 256
FF          mean 288.5            140 to 166
==========  ====================  =====================================

Each stop pin hangs on a leaf buffer of its own, so the flow now moves the pin
to the leaf's input net and removes the leaf. The pins then arrive at 204 to
235 ps (slow) and 127 to 157 ps (fast), which puts the stops' registers within
about 20 ps of the top's mean at both corners.

3 Results
=========

The figures below are after repair at both corners, on estimated wires.

===========================================  ===========  ===========
Figure                                       Before (2)   After (2)
===========================================  ===========  ===========
Hold buffers added by repair                 3,576        1,773
Hold TNS at FF before repair (ps)            -12,754      -4,349
Setup WNS at 833 ps, SS (ps)                 0.0          -9.6
Hold WNS at FF (ps)                          6.0          5.7
===========================================  ===========  ===========

With the placement of run 02 (planned repeaters, tool's noise cures off) the
tree stage ends as below. Top registers sit between 460 and 493 ps at the slow
corner; the divide-by-2 register, a clock source, at 280 ps.

==========================================  ============
Figure                                      Value
==========================================  ============
Setup WNS / TNS at 833 ps, SS (ps)          0.0 / 0.0
Hold WNS at FF (ps)                         6.1
Hold buffers                                2,824
Cells after repair, taps aside              36,413
Clock tree, run time (s)                    18
==========================================  ============

The skew to the top's port registers is left to sign-off's clock check, which
asks for them within 30 ps of the mean; the link skid registers lie between
479 and 489 ps at the slow corner, against a mean of 479.

4 On the routed stop's views
============================

The last run builds the tree on the views of the routed stop, whose Liberty
carries the stop's own insertion delay at its clk pin: 246 to 292 ps at the
slow corner and 150 to 182 ps at the fast one (early and late, smallest
slew). The stop pins are moved to their leaf's input net as in section 2.
The figures below are on the routed wires of run 04, at 833 ps; a stop's
registers are its pin's arrival plus the view's insertion delay.

==========================================  ====================  ====================
Figure                                      SS                    FF
==========================================  ====================  ====================
Top registers, arrival (ps)                 518.1 to 530.7        298.4 to 311.2
Top registers, skew (ps)                    12.6                  12.8
Stop clk pins, early arrival (ps)           210.0 to 246.2        124.2 to 165.3
Stop clk pins, late arrival (ps)            238.2 to 280.0        140.4 to 187.6
cfg_clk setup skew (ps)                     31.1                  -
==========================================  ====================  ====================

The stage's figures before and after repair are below.

==========================================  ============  ============
Figure                                      Tree only     Repaired
==========================================  ============  ============
Setup WNS / TNS at 833 ps, SS (ps)          -49.0 / -268  -11.5 / -14.9
Hold WNS / TNS at FF (ps)                   -70.6 / -2468 5.7 / 0.0
Hold WNS at SS (ps)                         -84.0         17.6
Cells, taps aside                           36,105        38,489
Clock tree and repair, run time (s)         -             88
==========================================  ============  ============

Repair added 2,397 hold buffers in two passes, 54 and 2,343; the worst hold
path before them, -84.0 ps, ended at the divider's phase register. The worst
setup path left, -11.5 ps, runs from vault3_rsp_valid to
u_stop1/vault1_rsp_valid; the repair on the routed wires of run 04 closes it.
