.. ============================================================================
.. 05_link_legs.rst  Sign-off timing checks and the links' legs over W0
.. ============================================================================

=====================================================
Run 05: sign-off timing checks and the links' legs
=====================================================

Sign-off's timing checks were run on the routed top of run 04. Two failed on
one object each. This run records the causes, a repair that was tried and
taken back, and the fix in the placement, after which the routed top needs no
repair on its extracted wires.

1 Sign-off on run 04
====================

Slack passed at 869.5 ps in both modes at every corner, and the parasitics
check passed. The electrical check failed on one pin in both modes at the slow
corner, and the clocks check on one port register at every corner::

    fail slew/func/SS: 1 pins over; worst bus_repeater53982/A 0.3211 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.25966 ns (at most 0.043475), u_divider.divider_state$_DFF_P_/CLK at 0.2696, mean 0.5292; 1 of 1556 port registers over

The first is a link input. Its port buffer, sized down to BUFx3 by repair,
drives 88 um of M7 over W0 to the link's repeater in the channel between W0
and W1: 43 fF of wire, 302 ps of slew in the flow's extraction and 321 ps in
sign-off's. The link paths were also the worst of the top, 6.4 ps at 833 ps.

The second is the divide-by-2 register. It is the source of cfg_clk, so the
tree clocks it about 260 ps ahead of the top's other registers, so that
cfg_clk's registers arrive with clk's. It ends scan chain 15 and so reaches
the port scan_out[15], which the functional mode does not read. Sign-off names
such registers as offsets in its configuration, with a reason; that entry has
been asked for. Moving the register off the port would put the clock net on a
flop's scan input.

2 Slew held under the limit
===========================

The first repair held slew to 290 ps in the route stage, 30 ps under the
library's limit, so that the repair on extracted wires would mend the link
pin. It found 13 pins over that limit, where run 04 had 8 over 320 ps, and its
rounds traded them for setup on the same crowded link wires: the routed top
ended at -21.2 ps at 833 ps and -3.0 ps at 869.5 ps, behind a BUFx2 of 150 ps
that repair had put on a link leg. That change was taken back.

3 Legs driven at both ends
==========================

Each link bit crosses W0 on M7 between its port buffer in the south strip and
its repeater in the channel between W0 and W1. That leg is now driven by a
BUFx12f at both ends: an input's port buffer becomes a BUFx12f, and an
output's leg is driven by its repeater as before. The port buffers of the
inputs and the 1,032 legs are kept as laid (dont-touch), so no repair sizes
them down or puts a buffer on them.

On the same floorplan, views and settings the routed top then meets 833 ps
on its extracted wires before any repair, and the repair on extracted wires
keeps nothing. The run's figures are below against run 04, at 833 ps, setup
at the slow corner and hold at the fast one.

==============================================  ================  ================
Figure                                          Run 04            Run 05
==============================================  ================  ================
Placement setup WNS (ps)                        0.0               0.0
Tree and repair setup WNS / TNS (ps)            -11.5 / -14.9     -4.2 / -4.2
Tree and repair hold WNS at FF (ps)             5.7               6.5
Global route, edges over adjusted capacity      500 (517)         280 (282)
Global route setup WNS after repair (ps)        -189.8            -138.1
Routed setup WNS / TNS before repair (ps)       -105.1 / -426.9   0.0 / 0.0
Routed pins over slew or load limits            8                 0
Detailed routing rounds to the notch markers    17                7
Router violations, notch markers apart          0                 0
Final setup WNS / TNS at 833 ps (ps)            0.0 / 0.0         0.0 / 0.0
Final setup WNS / TNS at 869.5 ps (ps)          0.0 / 0.0         0.0 / 0.0
Worst flop, port or stop pin at 833 ps (ps)     6.4               3.7
Worst flop, port or stop pin at 869.5 ps (ps)   24.6              25.6
Final hold WNS at FF / SS (ps)                  8.3 / 21.1        8.1 / 18.5
Cells, taps aside                               46,219            46,827
Cell area (um2)                                 6,677.0           6,831.9
Row utilization (%)                             50.0              50.1
Detailed route stage run time (s)               2,341             515
==============================================  ================  ================

The lockup latches of the scan chains end at 0.0 ps at both periods, as they
borrow what they need. The worst path left at 833 ps runs from the port
vault2_rsp_valid into W1, 3.7 ps.

The estimate at global route stays far above the routed wires. The net from
link 1's last output register to its repeater, 98 um of M7, carries 57.6 fF
in that estimate and 16.5 fF routed, since the estimate leads wires round the
stops where only M7 is open. Repair at global route acts on that estimate and
adds 987 buffers and 6,028 hold buffers.

The clock tree of this run puts the top's registers within 9.6 ps of each
other at the slow corner (517.8 to 527.3 ps) and 10.6 ps at the fast corner
(300.9 to 311.5 ps). The stop clk pins arrive at 205.7 to 229.9 ps (early) at
the slow corner, to which the stop's view adds its own 246 to 292 ps.

4 Sign-off on run 05
====================

The whole sign-off run of this database (commit 7f1da35 with the bench of
commit dcad5e0, started at 15:44 and ended after 136 minutes, 8 jobs) passed
21 checks, among them slack in both modes at every corner (36 items), clocks
with the divider register named as an offset, electrical, equivalence of the
synthesis netlist and the RTL, bench, coverage, LVS, grid, crossings and
constraints. Its failures and their causes are below.

==========  ========================================  ============================================
Check       Failure                                   Cause and action
==========  ========================================  ============================================
gatesim     every run, from every start: a credit     stop and allocator assertions armed at the
            counter assertion of ``u_stop2`` fired    first reset (commit 7260344); the 24 runs
            before reset                              then passed
structure   18 lockup latches, 2 constant outputs     listed with their reasons in the sign-off
            and 36 unread inputs not listed           configuration
drc         M3.S.6 (1) and V2.S.2 (3) at (180.0,      the stop's rail vias reach 17 nm past its
            12.0), in 533 of the die's 2,665 windows  edge, where the top's copy of the abstract
                                                      had no obstruction; M1 to M4 kept (commit
                                                      7bc4c22)
routing     shorts and spacing against the stop's     the check read the abstract with
            abstract, 7,200 of them on M5 within 23   obstructions 23 nm past the pins; it now
            nm outside the stops                      reads the copy that the layout read
power, ir   the locked limit names the SRAM as a      listed open in signoff/pending
            macro of the top's layout
levels      the stop's last whole run is not PASS     listed open
record      no row for the top in runs/signoff.csv    the next run records
mutants     25 of 30 caught (open, listed)            listed open
==========  ========================================  ============================================
