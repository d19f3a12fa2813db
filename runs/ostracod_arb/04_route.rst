.. ============================================================================
.. 04_route.rst  Global and detailed routing of the top
.. ============================================================================

=======================================
Run 04: global and detailed routing
=======================================

The top was routed on M2 to M7, with M7 alone over the stops. Global routing
had no overflow from run 02 on; detailed routing did not close at first, for
reasons that global routing does not see. This record keeps the causes in the
order they were met, and the figures of the routed top.

1 Obstructions over the stops' pins
===================================

The first detailed route left 18,346 violations, 13,354 of them shorts. About
900 on M5 and 800 on M6 lay at each stop's north and south edges, between a
wire and the stop's obstruction, one for each pin there::

    Short M5 net:_07501_ inst:u_stop3 25.9200 440.9760 25.9440 441.0670

The stop's abstract carries one obstruction per layer from y = -0.023 to
h + 0.023 um, so 23 nm beyond the outline and over every pin on those edges.
No wire can reach such a pin from the channel without touching it. The top now
reads a copy of the abstract with each obstruction clipped to the outline
(``flow/ostracod_arb/stop_abstract.tcl``); the shorts at the stops' edges went
with it. The change has been asked for in the stop's own views.

2 Cures that no limit asks for
==============================

On the global routes, repair buffered 19,556 nets against switching
neighbours. It found 13,764 nets into or over the stops whose edges it took
to be too slow, and added 26,305 buffers in all (``tools/log_excerpts.rst``).

Global routing then overflowed by 5,227 tracks and stopped. The tool's cures of
this kind are off from placement on (``tools/top_layout.tcl``); repair at
global route now adds about 1,800 buffers for slew and timing.

3 Repeaters and layers of the buses
===================================

The planned repeaters of run 02 keep their place and size (BUFx12f) through
every repair, after repair at global route had taken some out and left weak
buffers on detoured wires (the worst at -162.7 ps). The ring hops and the link
buses keep to M4 to M7. Global routing leaves 20% of M2 and M3 and 5% of M4 to
M7 for detailed routing; a third of M7 held back spread the buses into the
channels and cost 30 ps on the links, and did not help detailed routing, so it
was taken back.

4 Detailed routing over the stops
=================================

Over a stop only M7 is open, so a wire there cannot step aside on another
layer. The runs that did not close left a few pairs of nets on one M7 track
over the whole height of a stop, each reported once every half micron::

    168 ('Short', 'M7', 'net:bus_wire55750 net:bus_wire55555') ('44.5440', '96.3140')

Those pairs went once the port buffers of the links stood in ten staggered
rows instead of four. The router's passes are now bounded at 24, since past
that it only traded such a pair back and forth; the tool then mends what is
left by rerouting those nets.

5 Markers at the notch and at the stops' corners
================================================

The router counts the die outside the notch as an obstruction. Each AXI4-Lite
pin, which must touch the notch's edge, and each rail that ends on that edge
show up against it, 224 and 2 markers, which no wire can mend. The router
reported the 224 as lying between the ports and the notch, the first at
``cfg_araddr[0]`` (``tools/log_excerpts.rst``).

The route stage counts those apart and fails on any other marker. Four more
were the top's grid: an M5 strap along W0's east edge and its vias at W0's
corners, 0 to 60 nm from the stop. The core grid now keeps 0.3 um off every
stop.

6 Results
=========

The figures below are of the slow corner for setup and the fast one for hold,
at 833 ps. The repair on extracted wires made four rounds and kept the first
two, as below (its log lines are in ``tools/log_excerpts.rst``).

=============  ===============  ===============  ==========  =====================
Step           Setup WNS (ps)   Setup TNS (ps)   Hold (ps)   Pins at or over limits
=============  ===============  ===============  ==========  =====================
Routed         -105.121         -426.941         8.292       8
Round 1, kept  -41.421          -41.421          8.292       0
Round 2, kept  0.000            0.000            8.292       0
=============  ===============  ===============  ==========  =====================

Global routing after the tree ends with no wire over the real capacity: 500
gcell edges exceed the capacity left after the held-back share, by 517 tracks,
all of them within free tracks. Its estimate of the buses' wires is far above
what extraction finds later: the worst path, from link 1's output register to
its port, takes 296 ps on one 51 fF repeater net against 42 ps routed. Repair
on that estimate adds 7,721 cells and leaves -189.8 ps on link paths; the
repair on extracted wires mends the rest after detailed routing.

Detailed routing takes 17 rounds to 266 markers, 224 of them at the notch;
the mending reroute leaves only those 224. Two more, end-of-line keep-outs on
M2 that the router files among cells and supplies, are neither counted nor
reported by it; sign-off's DRC of the GDS judges them.

The figures are those of the last run, on the routed stop's views, at 833 ps
unless noted.

==============================================  ==============  ==============  ==============
Figure                                          Global route    Detailed route  Final
==============================================  ==============  ==============  ==============
Overflow over real capacity (tracks)            0               -               -
Router violations, notch markers apart          -               0               0
Setup WNS / TNS, SS, before repair (ps)         -187.7 / -12790 -105.1 / -426.9 -
Setup WNS / TNS, SS, after repair (ps)          -189.8 / -1672  0.0 / 0.0       0.0 / 0.0
Setup WNS / TNS at 869.5 ps, SS (ps)            -               -               0.0 / 0.0
Worst flop or port setup at 833 / 869.5 (ps)    -               -               6.4 / 24.6
Hold WNS at FF (ps)                             7.6             8.3             8.3
Hold WNS at SS (ps)                             22.7            21.2            21.1
Pins over slew or load limits                   -               8 to 0          0
Cells, taps aside                               46,210          46,219          46,219
Cell area (um2)                                 6,674.1         6,677.0         6,677.0
Row utilization (%)                             50.0            50.0            50.0
Run time (s)                                    103             2,341           15
==============================================  ==============  ==============  ==============

At both periods the lockup latches of the scan chains end at 0.0 ps, as they
borrow what their path needs; every flop and port has at least 6.4 ps at
833 ps. The routed wires are 1,558,515 um long, 580,475 um of them on M7, with
643,452 vias. The antenna check finds no violation; the kit's rules carry no
antenna limits. The detailed route ran partly beside another heavy job, so its
run time is an upper bound.

The final database is written to DEF, Verilog and SPEF, and the GDS merge
with the stop's GDS and the kit's cells ends without a missing cell
(326 MB).
