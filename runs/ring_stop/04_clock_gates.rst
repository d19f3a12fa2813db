.. ============================================================================
.. 04_clock_gates.rst  Ring input clock gates reached late enough
.. ============================================================================

==================================================
Run 04: ring input clock gates reached late enough
==================================================

After run 03 and the placement of run 05 (ideal-clock WNS -21.7 ps at
833 ps), the clock stage ended at -60.3 ps and -5,371.8 ps TNS at SS. The
failing ends are listed below by kind.

=========================================  ====  ===============  ========
Ends                                       Ends  Worst (ps)       TNS (ps)
=========================================  ====  ===============  ========
Enables of ring input buffer clock gates   48    -66.0            -2,357.0
``ring_ccw_out_flit``                      109   -20.2            -784.9
``ring_cw_out_flit``                       95    -20.1            -722.8
Ring input entries, route bits             34    -31.0            -626.1
=========================================  ====  ===============  ========

1 Cause
=======

Each ring input buffer entry is a clock gate and 138 registers, and the
registers of one entry lie across 90 x 80 um, beside the bits of the other
entries that share their multiplexers. The tree therefore reaches the gate
about 110 ps (SS) before its registers. The gate's enable is decoded from
``ring_D_in_valid`` and ``ring_D_in_vc``, which arrive at 65% of the period,
so the enable has the 35% inside the stop less that 110 ps, the uncertainty
and the gate's 47 ps of setup::

    293.4   reference register, where the input delay counts from
    541.5   input external delay (65% of 833 ps)
    126.0   input buffer and enable decode to ICGx1 ENA
    134.8   tree to the gate (early)
    -47.0   library setup time
    -65.1   slack (VIOLATED)

2 Trials
========

The tree was built again with the settings below, each on the same placement.
None of them brought the gates later: the gated branches need about three
buffer levels to cover their registers.

====================================================  ===========================================
Setting                                               Result
====================================================  ===========================================
ICGx4 or ICGx8DC in place of ICGx1                    gates still 114 to 132 ps early
-sink_clustering_size 140, -max_slew 50               gates still 120 to 139 ps early
-useful_skew 80                                       no change, skew bound at 30 ps
-clone_clock_gates                                    110 copies, -65.7 ps after repair
One leaf buffer per 40 registers behind each gate     gates 20 ps later, 115 ps slew, 41 ps skew
====================================================  ===========================================

Two changes did work at the clock stage. The clock gates take their SLVT
twins (72 cells), whose enable setup is 7 ps shorter and whose output switches
sooner, so the tree reaches them later. One BUFx2 ahead of each of the 48 ring
input buffer gates delays those gates and their 6,624 registers by about
20 ps. Their inputs and enables gain that time, and the paths out of the
entries had at least 48.9 ps to spare.

3 Results
=========

The figures below are at the clock stage after repair, SS corner, 833 ps.

=======================================  ========  ========  ======================
Clock gates                              WNS (ps)  TNS (ps)  Registers at SS (ps)
=======================================  ========  ========  ======================
ICGx1 LVT                                -60.3     -5,371.8  262.8 to 283.6
ICGx1 LVT, two buffers ahead             -50.9     -3,870.7  247.7 to 317.7
ICGx1 SLVT                               -43.0     -5,241.8  264.4 to 282.8
ICGx1 SLVT, one buffer ahead             -28.6     -976.2    257.6 to 303.4
ICGx1 SLVT, two buffers ahead            -38.6     -1,990.9  257.8 to 321.2
=======================================  ========  ========  ======================

With two buffers the registers fall into two groups 40 ps apart. The port
delays count from the register nearest the mean arrival, which then lies at
the edge of one group, and the outputs lost more than the enables gained.

The delay buffers were dropped after routing. Routed and extracted, the
delayed registers reached 37.5 ps after the mean arrival at SS (mean
279.5 ps, latest 317.0 ps), beyond the 30 ps within which sign-off holds the
registers on port paths, and the routed WNS was -59.7 ps. The SLVT gates stay.

The enables were then taken off the ports in the RTL: each hop is now
registered at the receiving stop's boundary before the buffers, so that no
port fans out to the 24 entries and the gates' enables come from registers
(hop three cycles, credit loop five). Run 06 gives the routed stop of that
RTL.
