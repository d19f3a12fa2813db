.. ============================================================================
.. 02_trial_placement.rst  Trial synthesis and placement of the committed stop
.. ============================================================================

=====================================
Run 02: trial synthesis and placement
=====================================

The committed stop RTL was synthesized at the slow corner and placed at
833 ps, to judge the trial gate (placed setup within 5% of 833 ps, a WNS of
-41.7 ps at worst) and to fix the buffer depth.

1 Buffer depth
==============

Synthesis at each depth gave the counts below. SRAM area is the Liberty's
2,201.5 um2 for the eight macros and is included in the area.

======  ======  =========  ===========  ========
Depth   Cells   Registers  Area (um2)   SLVT (%)
======  ======  =========  ===========  ========
4       32,873  10,137     7,601.8      8.9
6       36,634  12,393     8,448.3      8.3
8       39,904  14,649     9,255.5      8.1
======  ======  =========  ===========  ========

Depth 6, the RTL's default, is nearest the planned 37,000 cells and stays.

2 Outline
=========

After the scan swap the standard cells take 7,173.1 um2, ties included, and
with the SRAMs' 2,247.2 um2 the stop needs 15,194 um2 at 62%. The die width that
the east column gives is 379.6 um, and the stop is 177.984 x 84.240 um after
rounding (62.7% at the floorplan).

3 Placement
===========

Placement, scan stitching, repair and legal placement took 13 s on 8 threads;
synthesis 10 s, the floorplan 1 s and the three timing views 22 s. The figures
below are at the slow corner with placement parasitics, 5% OCV and 10% on the
SRAMs, and ideal clocks.

==========================  ===============  ===============
Figure                      At 833 ps        At 869.5 ps
==========================  ===============  ===============
Setup WNS (ps)              -33.0            -25.7
Setup TNS (ps)              -214.7           -101.3
Hold WNS (ps)               6.1              6.1
Cells (taps aside)          41,099           41,099
Utilization (%)             65.8             65.8
SLVT share of cells (%)     13.5             13.5
==========================  ===============  ===============

The trial gate passes with 8.7 ps to spare. The failing ends at 833 ps are the
ring output registers: 14 of the 50 reported paths run from a clockwise output
register to its ``ring_cw_out_flit`` pin (-33.0 ps) and 18 from the allocator
score registers into the output registers (-6.9 ps). The first kind is a
register placed up to 90 um from its pin, since its 128 bits follow the
multiplexer that feeds them::

    101.0  101.0 ^ g_ring_output[0].u_ring_output.register_data[62]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     37.4  138.4 v _37957_/Y (INVx2_ASAP7_75t_SL)
     35.2  173.7 v output5191/Y (BUFx3_ASAP7_75t_SL)
   -666.4  141.6   output external delay
            -33.0   slack (VIOLATED)

At 869.5 ps the output budget grows by only 7 ps, so the same paths lead there.
They need sizing or a buffer, which timing repair after the clock tree gives;
the placement stage repairs only slew, load and fanout.

4 Congestion and scan
=====================

Global routing of the placed stop ended with no overflow after seven rounds of
rip-up, at 32.7% of the tracks. The crowded places are the SRAMs' pin edges,
where the vertical wires of the north edge's ring pins pass over the macros.
The tightest place, from (51.3, 63.8) to (53.6, 66.1) um, asked for 120% of
what detailed routing can fill, and 11.2% of the die was above 100%
(``tools/log_excerpts.rst``).

The 12,393 flops became scan flops and were stitched into four chains of
3,098 or 3,099 flops.
A trace from each ``scan_in`` through the scan inputs reached its own
``scan_out`` through every flop once.

5 Early sign-off
================

The sign-off command's early run on the placed DEF passed lock, taps, exceptions,
constrained endpoints and the SDC checks in both modes (SIGNOFF PARTIAL, 2.5
minutes), with the stop's port budgets stated in its configuration.
Detailed routing, the clock tree and sign-off timing were not run.
