.. ============================================================================
.. 06_routed_base.rst  Routed base of the stop at 833 and 869.5 ps
.. ============================================================================

========================================
Run 06: routed base at 833 and 869.5 ps
========================================

The stop was taken through the clock tree, routing, fill and extraction, and
its GDS and views were written. Three faults of the flow itself were found on
the way and mended before the last run.

1 Port reference read without wires
===================================

The port delays count from the register whose clock arrives nearest the mean
arrival. The stages read the constraints before loading the stage's
parasitics, so that register was chosen from arrivals without the tree's
wires. In the finished stop of the earlier RTL, the input delays counted from
a ring input entry whose extracted arrival was 321.6 ps (late), where the mean
lay at 279.5 ps::

    321.6   clock network delay of the reference register (late)
    541.5   input external delay, ring_ccw_in_valid
    -51.1   slack at a clock gate's enable (VIOLATED)

Every stage after the tree now reads the constraints, loads its parasitics
(placement estimate, global routes or extraction), reads the constraints
again so that the reference comes from those parasitics, and loads the
parasitics once more for the output loads. On the same layout the reference
register then lay 1.3 ps from the mean at SS and 1.2 ps at FF.

2 Hold at the inputs
====================

With the reference right, the finished stop of the earlier RTL read
-111.6 ps. Its worst ends were ring input flit bits, each carrying five hold
buffers, one of them behind the port buffer on a 37 fF net with a 104 ps edge::

     24.1   hold10509/Y (BUFx2)
     31.1   input4373/Y (BUFx3), 37.4 fF, 104.4 ps slew
    156.0   hold10236/Y (BUFx2)
   -111.6   slack (VIOLATED)

Repair puts a hold buffer at each register that an input reaches. The clock
stage now puts one BUFx2 behind the port buffer of each input that misses
hold by less than 10 ps of margin and has 100 ps of setup to spare (711
inputs), so that the repair has little left to mend. On the earlier RTL this
took the finished stop from -111.6 ps to -50.5 ps and the clock stage's hold
buffers from 3,109 to 2,289.

3 Registered ring inputs
========================

The remaining misses of the earlier RTL were the clock gate enables of the
ring input buffers (run 04) and the ring outputs. The RTL now registers each
hop at the stop's boundary before its buffers (hop three cycles, credit loop
five). The stop grew to 178.848 x 86.400 um, and its first route failed with
1,633 violations under the SRAM row, which the density limits of run 05
cleared.

4 Results
=========

The figures below are those of the committed flow, from the slow corner (SS)
for setup and the fast corner (FF) for hold, with 5% OCV and 10% on the SRAMs.
A build from a clean export of the committed files gave the same figures.

=================================  =========  ==========  ============  ==========  ==========
Figure                             Placed     Clock tree  Global route  Routed at   Routed at
                                                          (repaired)    833 ps      869.5 ps
=================================  =========  ==========  ============  ==========  ==========
Setup WNS (ps)                     9.6        -2.1        -12.0         -7.8        -0.5
Setup TNS (ps)                     0.0        -2.1        -72.0         -28.7       -0.5
Hold WNS at FF (ps)                5.9        6.6         7.1           7.2         7.2
Cells (taps and fillers aside)     42,156     46,376      47,032        47,032      47,032
Cell area (um2)                    7,706.3    8,138.7     8,237.3       8,237.3     8,237.3
Utilization (%)                    64.9       67.7        68.3          68.3        68.3
SLVT share of cells (%)            15.1       10.1        11.1          11.1        11.1
=================================  =========  ==========  ============  ==========  ==========

The placed figures have ideal clocks. The routed stop is within 2% of 833 ps
(a WNS of at least -16.7 ps), as the plan asks before the ECO; at 869.5 ps one
end misses by 0.5 ps. The worst ends are the clockwise ring output registers
to ``ring_cw_out_flit`` (-7.8 ps) and a credit counter fed from
``ring_cw_out_credit``.

The clock figures below are midway between early and late arrival, over
the register, clock gate and SRAM clock pins.

=================================  ===============  ===============
Clock figure                       SS (ps)          FF (ps)
=================================  ===============  ===============
Registers, tree stage              253.2 to 273.2   149.1 to 165.2
Registers, routed                  240.5 to 274.5   140.4 to 164.7
Mean insertion, routed             258.5            153.3
Largest distance from the mean     18.0             12.9
SRAM clock pins, routed            244.9 to 256.7   144.5 to 154.5
Clock gates, routed (mean)         149.1            90.5
=================================  ===============  ===============

The tree has 918 buffers in up to 9 levels, built with a skew bound of
30 ps; its builder read 22.5 ps of skew. Global routing cleared its overflow
in 9 rounds, with 11.7% of the die above 100% and the tightest place at 120%,
over the first SRAM. Detailed routing closed with no violation, and the
antenna check found none (the kit has no antenna rules). Repair added 748
buffers and 2,481 hold buffers at the clock stage, and 240 buffers and 633
hold buffers on the global routes.

On 8 threads the whole build took 5 minutes 22 seconds: clock stage 75 s,
routing 171 s, and seconds for each other stage.

5 Open
======

- At 869.5 ps one end misses by 0.5 ps in the flow's own extraction. A round
  of the router's repair on the extracted routes gained nothing (-7.8 to
  -8.1 ps at 833 ps).
- The sign-off command was not run on this layout: signoff/ring_stop.toml
  does not exist yet.
- The grid leaves small VDD and VSS pin shapes on M1 and M2 at the die's edge
  in the DEF and the abstract, beside the M6 straps that the plan names as the
  supply pins.
- All SRAM timing rests on a typical-only Liberty with 10% derate, so every
  figure here is an estimate.
