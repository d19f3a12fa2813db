.. ============================================================================
.. README.rst  Layout pictures, their generators and source runs
.. ============================================================================

===============
Layout pictures
===============

1 Pictures
==========

Each picture is made by ``make pictures`` (mk/pictures.mk) from the routed
databases of both levels, and names on itself the run and the file that it
was drawn from. The pictures and their sources are listed below.

==================================  ==============================  ==========================================
Picture                             Generator                       Drawn from
==================================  ==============================  ==========================================
ostracod_arb_floorplan.png          scripts/layout_picture.py,      run ostracod_arb-13 (final.def) and run
                                    picture ``floorplan``           ring_stop-15 (final.def, SRAM positions)
ring_stop.png                       scripts/layout_picture.py,      run ring_stop-15 (final.def)
                                    picture ``stop``
ostracod_arb_notch_congestion.png   scripts/congestion_grid.tcl,    run ostracod_arb-13 (gcell grid of
                                    scripts/layout_picture.py,      final.odb, outline and stops from
                                    picture ``congestion``          final.def)
==================================  ==============================  ==========================================

2 Content
=========

``ostracod_arb_floorplan.png`` shows the top's outline with the notch, the
eight stops with their slot, ring position, orientation and vaults, the SRAM
row of each stop, slot W2 with the top's own cells, the pins as strokes out of
each edge, and the top's wires on M2 to M6 coloured by bus (ring hops, vault,
host and link buses, AXI4-Lite, clock tree, other logic). M7 is drawn faint,
because over a stop the top routes on M7 alone.

``ring_stop.png`` shows the whole stop in its base orientation: the SRAM row
along the north edge, the standard cells coloured by the module that their
name gives (registers keep their module's name, while most combinational cells
have none and are drawn grey), and the pins by side with their counts. Fill
and tap cells are left out.

``ostracod_arb_notch_congestion.png`` shows, for each 0.57 um gcell around the
inner corner of the notch, the used over the available tracks of the worse
direction, as the global router stored them in the routed database. Over a
stop only M7 counts. An inset shows the whole die with the window marked.
In run ostracod_arb-13, 991 of the 40,865 gcells of the channels and W2 in
the window are above 90% and 2 above 100% (worst 102.9% at 203.2, 305.2 um,
horizontal; build/pictures/congestion.log of ``make pictures``); the fullest
gcells lie where the strip under the notch meets the channel along the
notch's west edge. The detailed router left no marker there beside the notch
pin markers.

3 Making them again
===================

The rules read ``build/ostracod_arb`` and ``build/ring_stop``. A kept copy of
a run's folder can stand in, and the run names are given for the captions:

``make pictures PICTURE_TOP=DIR PICTURE_TOP_RUN=ostracod_arb-13
PICTURE_STOP=DIR PICTURE_STOP_RUN=ring_stop-15``

The pictures are painted in KLayout's Qt (``klayout -z``, without a display),
and the gcell grid is read by the layout tool (tools/pictures.mk).
