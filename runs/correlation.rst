.. ============================================================================
.. correlation.rst  Flow timing against sign-off's on one database
.. ============================================================================

=======================================
Correlation of flow and sign-off timing
=======================================

The flow's own timing was compared with sign-off's on the same routed
databases: the top of run ostracod_arb-07 with its whole sign-off run (commit
19479e6), and the stop of run ring_stop-08 with its whole sign-off run
ring_stop-10. Both read the copies of those databases, extractions and
sign-off folders kept under ``/var/cache/ostracod-build/snap_run07``. The
sign-off report of each run lists the hash of the DEF it read, and both
hashes equal those of the databases timed here, as do the stop's Liberty
views that the top's run read.

The top's flow reads both failing slew pins under the limit because the two
extractions place the capacitance of a long straight wire differently. The
flow's timer, given sign-off's extraction, reproduces sign-off's slews to
0.1 ps. The timers themselves differ only on paths to and from ports, where
the flow is the more pessimistic.

1 Method
========

Every timing session ran the layout tool with its flow setup
(``flow/LEVEL/setup.tcl``, the Liberty of one corner, the functional SDC read
as the flow's timing stage reads it, 4 threads) on the level's final
database. Only the extraction read differs between the two sessions of a
pair: the flow's ``final.spef`` or sign-off's ``parasitics/SS.spef``. Sign-off
writes the same file for SS, TT and FF, so the FF sessions read it too.
Setup was timed at SS at 869.5 and 833 ps and hold at FF, one corner a
session. Each session writes every pin's slew and every endpoint's slack, so
the table below joins them pin by pin.

The two extractions were compared net by net with a script of plain Tcl.
For each net it sums ground and coupling capacitance and resistance, and
walks the resistor tree from the driver to give the resistance and the
Elmore delay, with coupling taken as grounded, to the farthest load.
Sign-off's own slack of each endpoint (its ``sta.tsv``) was joined with the
flow's timer on sign-off's extraction to compare the timers alone.

``make correlation`` reruns all of it on ``build/ring_stop``,
``build/ostracod_arb`` and ``build/signoff``, and writes to
``build/correlation/`` (table in ``table.txt``). A session refuses a sign-off
extraction whose report lists another DEF, or at the top other stop views,
and the target then fails. ``make test-correlation`` shows that refusal on a
copy of the stop's report with a changed DEF hash. When this record was
written the live stop had been rebuilt after run ring_stop-10, so the live
run times the flow side only and fails. The figures below come from the same
target pointed at the copies, with ``CORR_STOP``, ``CORR_TOP``,
``CORR_SIGNOFF``, ``CORR_STOP_VIEWS`` and ``CORR_STOP_LEF`` set to them.

2 Correlation table
===================

The figures of the stop are below, in ps. The flow's own record (run 08),
which times SS and FF in one session, reads -0.7 ps at 869.5 ps and -13.5 ps
at 833 ps. With both corners loaded the port budgets count from another
reference register (runs/ring_stop/eco_dev.rst), and one corner a session
moves the figures by 0.5 to 0.6 ps.

==================================  ===============  ================  ==================
Figure (ring_stop-08)               Flow timer,      Flow timer,       Sign-off
                                    flow extraction  sign-off's        (ring_stop-10)
==================================  ===============  ================  ==================
Setup WNS, SS, 869.5 ps             -0.2             -2.1              +5.2
Setup WNS, SS, 833 ps               -12.9            -9.4              -7.6 (estimate)
Setup TNS, SS, 833 ps               -31.1            -32.5             not run
Hold WNS, FF, 869.5 ps              +7.3             +7.2              +7.2
Worst slew, SS                      309.9            297.0             296.8
Worst slew's pin                    _46755_/A1       _46681_/B1        _46681_/B1
Pins over 320 ps, SS                0                0                 0
==================================  ===============  ================  ==================

The figures of the top follow, in ps.

==================================  ===============================  ===============================  ===============================
Figure (ostracod_arb-07)            Flow timer, flow extraction      Flow timer, sign-off's           Sign-off (whole run 07)
==================================  ===============================  ===============================  ===============================
Setup WNS, SS, 869.5 ps             0.0                              0.0                              0.0
Setup WNS, SS, 833 ps               0.0                              -6.0                             0.0 (estimate)
Hold WNS, FF, 869.5 ps              +5.0                             -0.7                             +3.2
Worst slew, SS                      301.5                            392.4                            392.4
Worst slew's pin                    u_stop7/ring_ccw_in_flit[107]    bus_repeater52723/A              bus_repeater52723/A
Slew at bus_repeater52723/A         293.6                            392.4                            392.4
Slew at bus_repeater53296/A         254.6                            325.3                            325.3
Pins over 320 ps, SS                0                                2                                2
==================================  ===============================  ===============================  ===============================

Sign-off was not run at 833 ps. Its estimate adds, endpoint by endpoint, the
difference between sign-off's slack and the flow's timer on sign-off's
extraction at 869.5 ps to the flow's timer on that extraction at 833 ps. For
the stop it gives -7.6 ps at ``ring_ccw_in_flit[24]`` to
``g_ring_input[1].u_ring_input.arrival_flit[24]``, which is what sign-off
then measured at 833 ps on the ECO's copy of run 08 (runs/ring_stop/eco_dev.rst).
That end is an input port with 65% of the period outside, so its slack moves
by 12.8 ps, not 36.5 ps, between the two periods. The top's estimate is the
scan lockup latches, which borrow and read 0.0 ps. The top's -6.0 ps at 833 ps
is ``link1_rsp_flit[59]``, an output port that sign-off's timer reads 29 ps
better.

2.1 Extraction, endpoint by endpoint
------------------------------------

The shift of slack from the flow's extraction to sign-off's, both read by the
flow's timer, is below for the endpoints within 100 ps (setup) or 50 ps (hold)
of failing in the flow's extraction.

==================  =========  ======  ======  ======  ======
Level and check     Endpoints  Lowest  1%      Median  Highest
==================  =========  ======  ======  ======  ======
Stop, setup, 833    1,678      -7.7    -6.8    +1.6    +16.5
Stop, hold, FF      21,232     -7.3    -3.7    -0.5    +2.4
Top, setup, 833     2,283      -28.8   -23.0   -2.1    +16.2
Top, hold, FF       14,205     -7.5    -6.2    -0.5    +18.3
==================  =========  ======  ======  ======  ======

Within 50 ps the lowest setup shift is -7.7 ps (stop) and -18.4 ps (top), and
within 20 ps of hold -2.7 ps (stop) and -7.0 ps (top).

2.2 Timers on one extraction
----------------------------

Sign-off's slack minus the flow's timer, both on sign-off's extraction, is
below by where the endpoint's worst path starts and ends (setup at SS,
869.5 ps).

===================  ===========================  ===========================
Path                 Stop: lowest, median, most   Top: lowest, median, most
===================  ===========================  ===========================
Register or macro    -0.8, 0.0, +18.2             -0.9, 0.0, +32.7
From an input port   0.0, +0.2, +8.5              -1.5, -1.4, +61.6
To an output port    +5.6, +28.8, +34.7           +1.4, +50.3, +61.9
===================  ===========================  ===========================

Hold at FF agrees within 1.0 ps on registers and macros. Hold of the top's
input-port paths reads 3.7 to 4.0 ps better in sign-off.

2.3 Nets
--------

Sample nets of the top are below, flow's extraction first, at SS. Slews, in ps,
are the flow's timer with each extraction. The first five are long legs that
reach ``u_stop7`` or a bus repeater, the next three are long legs into
``u_stop5`` where sign-off's extraction is the faster, and the last two are
short nets.

===============  =============  =============  =============  ==============  ==============  ==============
Net              Path R (ohm)   Ground (fF)    Coupling (fF)  Elmore (ps)     Driver slew     Load slew
===============  =============  =============  =============  ==============  ==============  ==============
bus_wire52723    3023 / 3034    9.5 / 7.2      35.9 / 40.4    73.2 / 119.7    209.6 / 213.4   293.6 / 392.4
net1713          3828 / 3842    10.1 / 6.0     40.5 / 42.3    93.9 / 125.3    48.3 / 19.4     254.6 / 325.3
bus_wire52629    2626 / 2631    6.9 / 5.3      36.9 / 40.8    62.8 / 112.1    56.1 / 21.3     171.9 / 282.8
bus_wire52579    2736 / 2742    7.8 / 6.2      30.0 / 32.8    44.6 / 93.6     51.7 / 21.2     126.1 / 235.9
bus_wire52679    2684 / 2689    7.8 / 6.4      30.0 / 32.7    49.8 / 91.6     171.1 / 172.7   223.5 / 307.9
net56515         4334 / 4386    20.1 / 13.1    10.2 / 12.1    53.8 / 47.1     147.1 / 125.2   214.7 / 187.3
net56550         4888 / 4947    18.1 / 12.0    11.2 / 12.8    78.8 / 68.5     140.7 / 121.3   253.8 / 221.2
net56585         4436 / 4468    16.0 / 11.8    10.5 / 10.9    59.9 / 52.5     125.8 / 109.4   206.4 / 181.5
_24849_          79 / 80        0.2 / 0.1      0.0 / 0.1      0.0 / 0.0       13.4 / 13.4     13.4 / 13.4
net68915         88 / 90        0.1 / 0.1      0.0 / 0.0      0.0 / 0.0       12.8 / 12.8     12.8 / 12.8
===============  =============  =============  =============  ==============  ==============  ==============

Over all 56,054 nets of the top, sign-off's extraction has 0.6 to 1.8% more
resistance from driver to load, about 30% less ground and 15 to 40% more
coupling capacitance. Its total capacitance is 1.5 to 6% lower on nets of
200 ohm or more and 14% lower on the shortest. Of the 20,673 pins
whose flow slew is 100 ps or more, sign-off's slew is higher by a median
factor of 0.977, 1.20 at the 99th percentile and 1.87 at most, and by 110.9
ps at most (``u_stop7/host_req_flit[90]``, 171.9 to 282.8 ps). In the stop
the factor is 1.12 at most and the rise 12.6 ps.

3 Cause
=======

Sign-off's extraction keeps each straight wire of the route as one
resistor, however long, and puts all of that wire's coupling capacitance on
one of its two end nodes, while the ground capacitance is split between
them. The 219 um M7 leg of ``bus_wire52723`` is one 2,479.9 ohm resistor with
38.3 fF of its 40.4 fF of coupling on the node next to the repeater. The
top's sign-off extraction has 9,199 resistors of 500 ohm or more (up to
3,635 ohm). The share of a resistor's coupling on one end node has a median
of 1.00 across them, and of its ground capacitance 0.50. The flow's
extraction cuts the same wire into 49.6 ohm pieces with the coupling spread
along them, and has no resistor of 500 ohm or more. Wire resistance is the
same in both (2,479.4 ohm for that leg). Where the loaded end carries the
coupling, the far end sees the whole wire resistance in front of it. The
Elmore delay of the leg then grows from 73 to 120 ps and the repeater's input
slew from 294 to 392 ps, while the driver's slew changes little or falls. Where the driver's
end carries it, sign-off reads the net faster than the flow does, as on the
legs into ``u_stop5``. The top's M7 legs over the stops are long straight
wires, so the effect is large there. In the stop, whose M2 to M6 routes turn
and change layers often, its longest resistor is 1,149 ohm and the effect is
small.

The other suspects were ruled out on these databases:

* Via resistance: the flow's ``set_kit_rc`` puts the kit's resistance on the
  cut layers (17.2, 11.8, 8.2 and 6.3 ohm per cut, read back from the
  database before extraction), which are the values sign-off sets. An
  extraction of the stop made again with them reproduces its ``final.spef``.
* RC rules and corners: both read the kit's one rules file with its first
  model, and neither scales by corner.
* The stop's abstract: both extractions see the same abstract and none of the
  stop's wires under the top's legs, so it makes no difference between them.
  How far both are from an extraction of the stops' wires was not measured.
* The timer setup: with sign-off's extraction, the flow's timer gives both
  failing slews to 0.1 ps and register paths within 1 ps.

The timers differ on port paths, whose budgets count from a reference
register (``at_mean_arrival``). For an output's setup, the flow's timer takes
that register's clock at its early arrival and credits common-path
pessimism. Sign-off's takes its late arrival. On ``ring_cw_out_flit[94]`` of
the stop the reference register's clock arrives at 267.7 ps early and 315.3
ps late at SS. The flow's timer, given sign-off's own constraints as read
(``effective.sdc``, same reference register), reads -1.9 ps, and sign-off
+32.6 ps. Counting from the late arrival without the credit gives sign-off's
figure. So the flow is 6 to 62 ps pessimistic on output ports and about 4 ps
on the top's input-port hold. The single-corner setting of
commit faa3cef does not remove this, since the flow's timer reads
``ring_cw_out_flit[94]`` at -9.4 ps at 833 ps with one corner and sign-off's
extraction.

4 Matched extraction
====================

No setting of the layout tool's extraction was found that gives sign-off's
model. With ``-max_res 1000000`` (``make
build/correlation/ostracod_arb/trial/final.spef CORR_EXTRACT_ARGS="-max_res
1000000"``, then the session ``trial-SS-869.5``) the top's long nets keep 7
resistors instead of 77, but the coupling stays spread, and
``bus_repeater52723/A`` reads 288.1 ps. The options for neighbour search and
context depth were not tried, since they change coupling values and not where
the coupling sits. The ECO round of the stop already times on sign-off's
own extraction, which is the matched extraction for an ECO. The flow's
repair on routed wires runs the layout tool's extraction inside its loop, so
it needs the margins below.

5 Proposal
==========

The margins below come from the tables in section 2. Each covers the largest
shift seen on this database plus the timer difference of the same sign,
rounded up to 5 ps (10 ps for slew). They are not applied in this record,
and a routed run with them will show what they cost.

========================  =======  ========================================================
Margin                    Level    Derivation
========================  =======  ========================================================
Slew limit 200 ps         top      320 ps less the largest rise, 110.9 ps, gives 209 ps
Slew limit 300 ps         stop     320 ps less the largest rise, 12.6 ps, gives 307 ps
Setup margin 30 ps        top      -28.8 ps extraction, -1.5 ps timer (input ports)
Setup margin 10 ps        stop     -7.7 ps extraction, -0.8 ps timer (registers)
Hold margin 8 ps          top      -7.0 ps extraction within 20 ps, -0.4 ps timer
Hold margin 5 ps (as is)  stop     -2.7 ps extraction within 20 ps, -1.0 ps timer
========================  =======  ========================================================

The lines to change are listed below.

* ``flow/ostracod_arb/global_route.tcl`` line 11 and ``flow/ostracod_arb/route.tcl``
  line 11: after ``read_sdc $func_sdc`` add
  ``set_max_transition 200 [current_design]``. The comment should say that the
  flow keeps slew 120 ps under the limit because sign-off's extraction hangs
  a straight wire's coupling on one end (this record). The repairs at global
  route and on routed wires then see the legs over 200 ps as broken limits.
  ``finish.tcl`` and ``timing.tcl`` stay as they are, so their reports keep
  the 320 ps limit that sign-off applies. In run 07, 303 of the top's pins
  read over 200 ps in the flow.
* ``flow/ring_stop/route.tcl`` after line 12 (``read_tree_constraints``) and
  after line 46: add ``set_max_transition 300 [current_design]``, for the
  same reason. In run 08, 7 of the stop's pins read over 300 ps.
* ``tools/top_layout.tcl`` line 38: ``repair_routed_timing -hold_margin 5``
  becomes ``repair_routed_timing -setup_margin 30 -hold_margin 8``. The scan
  lockup latches borrow and read 0.0 ps whatever is done, so a run must show
  that the repair does not spend rounds on them.
* ``tools/routed_repair.tcl`` line 6: ``repair_routed_timing -rounds 6
  -hold_margin 5`` becomes ``repair_routed_timing -rounds 6 -setup_margin 10
  -hold_margin 5``.

The setup margins stack on the flow's pessimism at output ports (section
2.2), which are repaired further than sign-off needs. The margins hold for
these two databases. After a routed run with them, ``make correlation`` on
that run and its sign-off run tells whether they still cover the shifts. An
ECO round that times on sign-off's extraction needs no extraction margin.

6 Not done
==========

Sign-off was not run at 833 ps for this record, and its figures there are
estimates. The margins were not applied, and no routed run shows their
cost in cells or their effect. The shift mode and TT were not compared. The
extraction of the stops' wires under the top's legs, which both extractions
leave out, was not measured.
