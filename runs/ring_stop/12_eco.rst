.. ============================================================================
.. 12_eco.rst  Timing ECO of the stop at 833 ps
.. ============================================================================

=========================================
Run 12: timing ECO of the stop at 1.2 GHz
=========================================

The stop's 1.2 GHz timing ECO was made once, on the routed base of run
ring_stop-12 (45,328 cells, 4% limit 1,813 cells), with ``make
eco-ring_stop`` at commit 6caed06. One round was enough, since sign-off's
slack check passes on its result in both modes at every corner. The round
and its views stand in ``build/ring_stop/eco``, and the sign-off subset in
``build/h_eco2/stop_eco``. Every figure below is the flow's timer on
sign-off's own extraction, one corner a session (the round's row), or
sign-off's report, as named.

1 Round
=======

A round reads its start database, the base for round 1, with sign-off's own
extraction of it at SS and FF, and repairs setup at SS and hold at FF by
sizing, Vt swap and buffers. Registers, clock gates and the tree are held.
Every start cell keeps its place: a size that does not fit where its cell
stands is taken back, and only the added cells are legalized. Only the nets
of changed cells lose their wires and are routed again. The round ran on 4
threads in 9 s, and each of the two sign-off extractions took about 4
minutes.

The round changed the cells below.

=================================  ======  ===========================================
Change                             Cells   Cells
=================================  ======  ===========================================
Resized, setup (port buffers)      6       output5193, 5219 and 5271 BUFx3 to BUFx6f,
                                           output5211 BUFx2 to BUFx3, output5312
                                           BUFx3 to BUFx4f (SLVT), _62466_ INVx2 to
                                           INVx3 (SLVT)
Resized, hold (input buffers)      3       input4227, 4662 and 4785 BUFx2 to BUFx4 (LVT)
Added, hold                        38      BUFx2_ASAP7_75t_L
Vt swaps                           0
Sizes taken back, no room          11      repair had moved these cells
Total against the base             47      0.10% of 45,328 (limit 1,813)
Nets routed again                  93
Router markers                     0
=================================  ======  ===========================================

The SLVT share stays 12.5% (limit 32%), and the stop has 45,366 cells.

2 Figures
=========

The round's row times setup at SS and hold at FF in each mode, one corner a
session, on sign-off's extraction of the base and of the round. Sign-off's
figures are from its slack check on the round (section 4).

==========================================  ===============  ===============
Figure                                      Base (run 12)    Round 1
==========================================  ===============  ===============
Setup WNS, SS, func, flow timer (ps)        -4.0             -5.7
Setup TNS, SS, func, flow timer (ps)        -10.8            -21.6
Setup ends missing, SS, func, flow timer    6                11
Hold WNS, FF, func and shift (ps)           +1.9             +4.0
Setup WNS, SS, shift (ps)                   +5,605.9         +5,606.7
Setup WNS, SS, func, sign-off (ps)          not run          +11.3
Hold WNS, FF, func and shift, sign-off      not run          +4.5
Cells resized, swapped or added             0                47 (0.10%)
==========================================  ===============  ===============

Every end that the flow's timer reads failing is a ring output port, and
sign-off passes each of them (section 3). The flow's timer counts the port
budget from the reference register's early clock arrival with common-path
credit, sign-off from its late arrival, so the flow reads output ports 6 to
35 ps short of sign-off (runs/correlation.rst, section 2.2). The round moved
no output path's arrival, but the reference register of the
counter-clockwise outputs changed with the new extraction, and their
required time fell from 395.2 to 391.1 ps.

3 Worst paths
=============

Before the round, the flow's timer read the clockwise ring outputs worst::

    ring_cw_out_flit[91] (output)         390.4  394.4   -4.0 (VIOLATED)
    ring_cw_out_flit[103] (output)        390.4  392.8   -2.4 (VIOLATED)
    ring_cw_out_flit[78] (output)         390.4  392.4   -2.0 (VIOLATED)
    ring_ccw_out_flit[39] (output)        395.2  396.8   -1.7 (VIOLATED)

Each runs from an SLVT scan flop of ``g_ring_output`` at its largest size
through one SLVT inverter to an SLVT port buffer (BUFx6f on
``ring_cw_out_flit[91]``), so no size is left to take. After the round its
worst ends are::

    ring_ccw_out_flit[39] (output)        391.1  396.8   -5.7 (VIOLATED)
    ring_ccw_out_flit[126] (output)       391.1  394.3   -3.2 (VIOLATED)
    ring_ccw_out_flit[31] (output)        391.1  393.7   -2.6 (VIOLATED)

Sign-off's worst setup end at SS after the round is an input port path,
``ring_ccw_out_credit[2]`` to
``g_ring_output[1].u_ring_output.g_credit[2].u_counter.count[3]``, at
+11.3 ps. Its worst output port at TT and FF is ``ring_cw_out_flit[103]``
(+51.3 and +61.8 ps).

Hold at FF was worst at the SRAM input
``g_response[0].u_queue.u_sram.u_high/wdata_in[5]`` (+1.9 ps) before the
round. The round keeps 5 ps beyond the uncertainty, as the base flow does,
and puts 38 hold buffers on the ends short of it. After it the worst hold end
is ``g_response[0].u_queue.staged_data[113]`` at +4.0 ps in the flow's timer
and +4.5 ps in sign-off, under the 5 ps aimed at, since some of the hold
repair's sizes had no room and were taken back.

4 Sign-off checks
=================

``signoff run signoff/ring_stop_eco.toml -j 3 --only
slack,electrical,frozen,routing,placement,goals,equiv,lvs,drc --out
build/h_eco2/stop_eco`` was run on the round. Its result lines were::

    PASS  placement    4 of 4 items passed, 30 s
    PASS  frozen       7 of 7 items passed, 112 s
    PASS  lvs          7 of 7 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 320 s
    PASS  electrical   13 of 13 items passed, 325 s
    PASS  slack        36 of 36 items passed, 326 s
    PASS  routing      6 of 6 items passed, 437 s
    PASS  drc          3 of 3 items passed, 766 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PARTIAL ring_stop_eco (not signed off): 9 passed

The frozen check passed ports, logic, clock tree, pins, pin order, outline
and placement against the base's DEF, and counted 38 cells added, 9 resized,
none moved or removed, and 199 nets routed again (the router also rewired
some neighbours of the 93 nets that the round cleared). The goals check read
a period of 0.833 ns and a changed share of 0.104% (limit 4%). The DRC deck
ran on 36 of the die's 162 windows, as it does on this level, and its 25,191
markers lie in the 11 rules that stock blocks break too. The slack figures
of sign-off at each corner are below, in ps.

======  ==========  ==========  ===========  ==========
Corner  Setup func  Hold func   Setup shift  Hold shift
======  ==========  ==========  ===========  ==========
SS      +11.3       +14.0       +5,607.4     +14.0
TT      +51.3       +8.4        +5,704.1     +8.4
FF      +61.8       +4.5        +5,758.2     +4.5
======  ==========  ==========  ===========  ==========

``make check-grid-frozen-ring_stop`` found the 40,352 supply shapes of the
result equal to the base's (0 missing, 0 added), and ``make
test-grid-frozen-ring_stop`` failed the check on a copy with one VDD strap
cut 1 um short, as it must.

5 Failures on the way
=====================

The first run of the round let repair move 11 of the cells it resized (up to
3.5 um for ``input4215``). A flipped cell that gets a new master keeps its
origin, not its lower-left corner, so its corner moves by the change of
width, and repair placed some cells again. Sign-off's frozen check failed
its placement item on them::

    fail placement: 11 changes: _38352_ (was 57.078 84.78 R180, is 57.024
    84.78 R180), _62542_ (was 59.184 85.86 R180, is 59.13 85.86 R180),
    input4215 (was 122.958 0.54 R180, is 122.796 4.05 MY), ...
    fail listed: 1 frozen.except names that match no change: FILLER_*

Each start cell is now put back to its start place, a size that does not fit
there is taken back, the sizing along failing paths tries only sizes that
fit, and only added cells are legalized (commit 6caed06). The frozen tables
lost the filler entry, since the check does not count fillers. The
one-corner timing sessions of the round's row had stopped on ``there is no
scene SS``, since a session with one corner defines none by name; they take
the default corner now (commit 67d850e).

6 Views and what is left
========================

The ECO'd stop's GDS, abstract and Liberty views at SS, TT and FF were made
by the same rule (``build/ring_stop/eco/views``), and the top's ECO reads
them (runs/ostracod_arb/10_eco.rst). The stop is placed eight times and the
ECO is made once, so those eight copies are timed at the top, by the top's
sign-off with these views and by flat timing. Flat timing of the top's
second ECO round at 833 ps, with this stop's netlist and extraction in all
eight places, read +32.3 ps of setup at SS and +5.1 ps of hold at FF on
paths inside the stops, and its only miss (-0.4 ps at SS) is a path from a
top vault port into ``u_stop1``.

The rest of the whole sign-off (bench, gate-level simulation, coverage,
mutants, clocks, power, IR drop and the others) was not run on the round.
