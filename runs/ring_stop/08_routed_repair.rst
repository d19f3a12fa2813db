.. ============================================================================
.. 08_routed_repair.rst  Slew and setup repaired on the extracted routes
.. ============================================================================

==============================================
Run 08: slew and setup repaired on the routes
==============================================

The sign-off command's slack, electrical and clocks checks were run on the
routed stop of run 06 (06e). Slack and clocks passed, with 21.2 ps of setup
at 869.5 ps (SS) and 6.6 ps of hold (FF), but 11 pins at SS broke the
library's 320 ps slew limit::

    fail slew/func/SS: 11 pins over; worst hold9370/A 0.3753 ns (at most 0.32)

The flow's own report of that stop showed them too: 21 pins, the worst at
407.8 ps. Run 07 found the same fault, at up to 450 ps, on the corrected
netlist (07b, -127.8 ps at 833 ps): hold buffers that the route stage adds on
long input nets, and nets that detailed routing made longer than their global
routes.

1 Fix
=====

A second slew and load repair on the global routes, after hold repair, still
left 14 pins over the limit, and the routed WNS read -29.4 ps, so it was not
kept. The route stage now ends with the layout tool's repair on extracted
routes, in ``tools/routed_repair.tcl``, which the stage sources where the
tool provides it. It mends slew and load where they break and setup where it
fails, routes its changes again with the SRAM pin strips of run 05 still in
place, and undoes a round that loses. The finish stage counts the electrical
violators into its figures.

On the corrected netlist its rounds went as below (its log lines are in
``tools/log_excerpts.rst``).

==============  ==============  ==============  ======================
Step            Setup WNS (ps)  Hold WNS (ps)   Pins at or over limits
==============  ==============  ==============  ======================
Routed          -124.307        7.255           25
Round 1, kept   -124.351        7.256           6
Round 2, kept   -10.219         7.313           4
Round 3, kept   -10.204         7.312           0
==============  ==============  ==============  ======================

A fourth round gained too little and was undone.

With three rounds allowed, 3 pins stayed over the limit; the stage allows six.

2 Results
=========

The figures below are from the committed RTL with the fix of run 07, setup
at SS and hold at FF, from the flow's own extraction.

===================================  ============  ============
Figure                               07b           08
===================================  ============  ============
Setup WNS at 833 ps (ps)             -127.8        -13.5
Setup TNS at 833 ps (ps)             -292.7        -33.6
Setup WNS at 869.5 ps (ps)           -115.1        -0.7
Setup TNS at 869.5 ps (ps)           -197.8        -0.7
Hold WNS at FF (ps)                  7.3           7.3
Router violations                    0             0
Slew and load violators, final       24            0
Cells (taps and fillers aside)       47,020        47,028
Cell area (um2)                      8,276.9       8,279.4
Utilization (%)                      -             68.6
SLVT share of cells (%)              -             13.3
===================================  ============  ============

The routed stop is within 2% of 833 ps (a WNS of at least -16.7 ps), as the
plan asks before the ECO. The sign-off command's slack, electrical and clocks
checks passed on it (clocks in a run of its own, 21 minutes), and its own
extraction gave the figures below.

=================  ==============  ==============
Mode and corner    Setup (ps)      Hold (ps)
=================  ==============  ==============
func, SS           5.2             21.1
func, TT           50.9            12.3
func, FF           74.0            7.2
shift, SS          5,563.1         21.1
shift, FF          5,753.0         7.2
=================  ==============  ==============

The clock figures below are midway between early and late arrival, over
the register, clock gate and SRAM clock pins.

=================================  ===============  ===============
Clock figure                       SS (ps)          FF (ps)
=================================  ===============  ===============
Registers, tree stage              289.1 to 302.0   168.9 to 181.4
Registers, routed                  276.6 to 309.4   162.3 to 187.7
Mean insertion, routed             289.5            170.9
Largest distance from the mean     19.9             16.8
SRAM clock pins, routed            277.9 to 282.9   163.9 to 168.7
Clock gates, routed (mean)         184.4            109.7
=================================  ===============  ===============

The tree has 995 buffers in up to 9 levels, built with a skew bound of 30 ps;
its builder read 16.4 ps of skew. Global routing cleared its overflow in 9
rounds, with 11.2% of the die above 100% and the tightest place at 122%, at
the first SRAM's pin edge. Detailed routing closed with no violation before
and after the routed repair, and the antenna check found none, since the
kit's technology LEF has no antenna rules. The clock stage added 537 buffers
and 2,777 hold buffers, beside one hold buffer behind the port buffer of each
of 715 inputs.

The equivalence check proved the final netlist, written from the finished
database, equal to the RTL (23 s, scan held off and ``scan_out`` left out as
run 07 does).

On 8 threads the whole build took 12 minutes 18 seconds, of which the route
stage took 703 s, the routed repair most of it, and the clock stage 47 s.

3 Open
======

- At 869.5 ps one end misses by 0.7 ps in the flow's own extraction, while
  the sign-off command's extraction leaves 5.2 ps.
- The grid leaves small VDD and VSS pin shapes on M1 and M2 at the die's edge
  in the DEF and the abstract, beside the M6 straps that the plan names as the
  supply pins.
- All SRAM timing rests on a typical-only Liberty with 10% derate, so every
  figure here is an estimate.
