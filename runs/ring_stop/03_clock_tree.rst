.. ============================================================================
.. 03_clock_tree.rst  SRAM clock pins and scan order at the clock tree
.. ============================================================================

=============================================
Run 03: SRAM clock pins and scan order at CTS
=============================================

The first clock tree of the stop was built on the placement of run 02, with
the SRAM clock pins taken off the clock net before the tree and each hung on
the nearest leaf net of the register tree after it. Timing was repaired at
the SS and FF corners together, with the constraints read again once the tree
was built, so that the port budgets count from the mean clock arrival.

1 SRAM clock pins
=================

Hold at the FF corner read -80.7 ps before repair, all of it at the SRAMs'
write pins, which need 50 ps of hold. Each SRAM clock pin loads 25 fF, as
much as a leaf of 20 registers, and the leaves nearest the pins were up to
80 um away, so the SRAMs were clocked 50 to 100 ps after the registers that
write them. Three ways of clocking them were built on the same placement. The
table below gives the late clock arrival, with the 5% derate, at the 16 SRAM
clock pins. The late arrival at the registers averages 287 ps (SS) and 169 ps
(FF).

==========================================  ===============  ===============
SRAM clock pins                             SS (ps)          FF (ps)
==========================================  ===============  ===============
Hung on the nearest leaf after the tree     321 to 377       183 to 240
One buffer from the nearest leaf's parent   336 to 344       188 to 199
Left on the clock net as sinks of the tree  293 to 301       174 to 179
==========================================  ===============  ===============

As sinks of the tree the SRAMs come within 8 ps of the registers' mean
(274 to 281 ps against 273 ps at SS, midway between early and late), and the
SRAM pins that missed 5 ps of hold margin before repair fell from 505 to 229. The flow leaves them on the net. The
tree builder gave them no tree of their own here, because they stand in one
row among the registers that feed them.

2 Scan order
============

Hold repair then stopped at its limit of 8,506 buffers with -7.6 ps left. Of
the ends that missed 5 ps of hold margin at FF, 5,323 were scan inputs. The
chains had been stitched by location at placement, and neighbours by
location are often entries of different ring input buffers, whose gated
branches part near the root of the tree. A hop between them carries up to
27 ps of skew and the derates of the unshared clock path::

    147.1   g_entry[1].value[137]/CLK   launch, after gate entry[1]
    174.3   g_entry[0].value[137]/CLK   capture, after gate entry[0]
     -6.0   slack (VIOLATED)

The chains are now stitched again after the tree, one leaf net after the
other, so that most hops share the whole clock path. The ends short of
5 ps at scan inputs fell from 5,323 to 253.

3 Results
=========

The figures below are at the clock stage, after repair, on the placement of
run 02 (ideal-clock WNS -33.0 ps at 833 ps).

=========================  ======================  ======================
Figure                     SRAMs on leaves,        SRAMs as sinks,
                           chains by place         chains by leaf
=========================  ======================  ======================
WNS at 833 ps, SS (ps)     -54.9                   -61.5
TNS at 833 ps, SS (ps)     -7,898.9                -9,618.7
Hold WNS, FF (ps)          -7.6                    2.3
Hold buffers               8,994                   3,658
Cells                      51,215                  45,890
Utilization (%)            72.2                    69.2
=========================  ======================  ======================

Setup was not closed by either. Its worst ends are the enables of the ring
input buffers' clock gates, the subject of run 04.
