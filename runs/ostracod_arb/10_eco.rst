.. ============================================================================
.. 10_eco.rst  Timing ECO of the top at 833 ps
.. ============================================================================

========================================
Run 10: timing ECO of the top at 1.2 GHz
========================================

The top's 1.2 GHz timing ECO was made on the routed base of run
ostracod_arb-09 (44,132 cells, 4% limit 1,765 cells), with the ECO'd stop's
views and GDS (runs/ring_stop/12_eco.rst) in all eight slots. The rounds ran
with ``make eco-ostracod_arb ARB_ECO_BASE=build/h_eco2/arb_base
ARB_ECO_ROUNDS="1 2"`` at commit 603b559. ``build/h_eco2/arb_base`` holds a
copy of that base's final database, DEF, netlists and stop abstract, for the
reason given in section 6. clk is timed at 833 ps and cfg_clk at 1,666 ps.

Figures named sign-off come from the timing sessions that sign-off's
parasitics check runs on each round's DEF, or from the sign-off subset of
section 4. Figures named flow are the layout tool's timer on sign-off's own
extraction, one corner a session (the round's row).

1 Base with the ECO'd stop
==========================

The flow read the base at -1.6 ps of setup at 833 ps and +4.8 ps of hold at
FF, on its own extraction and the base stop's views. On sign-off's
extraction with the ECO'd stop's views, sign-off's timer reads it as below,
in ps.

=========================  ==========  ===========  =====  ============================================
Check                      WNS         TNS          Ends   Worst end
=========================  ==========  ===========  =====  ============================================
Setup, SS, func            -10.1       -38.0        11     ``u_stop1/vault1_req_ready`` from
                                                           ``vault3_req_ready``
Hold, FF, func             -11.6       -1,067.8     217    ``u_stop4/vault0_rsp_flit[93]`` from
                                                           ``vault8_rsp_flit[93]``
Hold, FF, shift            -11.8       -1,114.1     219    the same end
=========================  ==========  ===========  =====  ============================================

The flow's timer on the same extraction reads -10.2 ps (setup) and -12.0 ps
(hold), so a round sees what sign-off sees. Every failing setup end is a
vault input of ``u_stop1`` (W1), and every failing hold end is a vault input
of a stop. The worst setup path runs from the port through four SLVT hold
buffers (62 ps), the input buffer and two planned bus repeaters (LVT
BUFx12f, 96 ps) to the stop's pin, and the stop's view asks 12.9 ps of
setup there. The ECO'd stop's view asks 3.4 ps less at that pin than the
base stop's, so the miss comes from the extraction, as runs/correlation.rst
found for the top (setup shifts of up to -28.8 ps).

2 Rounds
========

A round repairs slew and load, then setup at SS, sizes cells along the paths
left, and repairs hold at FF with 5 ps beyond the uncertainty. Every start
cell keeps its place, a size that does not fit is taken back, and only the
added cells are legalized and routed with the nets of the changed cells.

The first round took setup no better than -9.8 ps. The two bus repeaters on
the worst path and the port buffers of the link legs are held by the base's
placement (dont_touch), so that they keep their place and size, and neither
repair nor the sizing step may change them. The round now lets such an LVT
buffer on a failing path take its SLVT twin, which keeps both, where it
raises the worst slack and leaves hold its margin (commit 603b559). With
three such swaps the round's timer read 0.0 ps before hold repair. The 393
hold buffers that followed left one setup end at -6.4 ps in sign-off,
``u_stop1/vault1_rsp_flit[121]`` behind eight hold buffers and two LVT
repeaters. Round 2 swapped two of those hold buffers to SLVT and added four
hold buffers.

The rounds' changes are below.

=================================  ===========  ===========
Figure                             Round 1      Round 2
=================================  ===========  ===========
Resized                            201          1
Vt swaps                           25           2
Added                              413          4
Sizes taken back, no room          16           2
Held buffers swapped to SLVT       3            0
Running total (of 1,765)           639 (1.45%)  646 (1.46%)
Nets routed again                  1,141        13
Router markers                     0 (+224)     0 (+224)
Round time, 4 threads              160 s        75 s
=================================  ===========  ===========

The (+224) are the AXI4-Lite pin markers at the notch, counted apart as in
the base's route (runs/ostracod_arb/09_closure.rst, section 4). Of round 1's
resized cells, 93 are base hold buffers that setup repair made smaller
(BUFx4 to BUFx2, 51 of them SLVT) and 29 are input port buffers made larger.
The 413 added cells are 393 hold buffers on the stops' vault inputs and 20
setup buffers.

3 Figures
=========

The figures of each round are below, in ps.

==========================================  ==========  ==========  ==========
Figure                                      Base        Round 1     Round 2
==========================================  ==========  ==========  ==========
Setup WNS, SS, func, sign-off               -10.1       -6.4        0.0
Setup TNS, SS, func, sign-off               -38.0       -6.4        0.0
Setup ends missing, SS, func, sign-off      11          1           0
Hold WNS, FF, func, sign-off                -11.6       +4.6        +4.8
Hold WNS, FF, shift, sign-off               -11.8       +1.8        +1.8
Hold ends missing, FF, func, sign-off       217         0           0
Setup WNS, SS, func, flow                   -10.2       -6.4        -0.6
Setup ends missing, SS, func, flow          11          1           1
Hold WNS, FF, func, flow                    -12.0       +4.3        +4.7
Hold WNS, FF, shift, flow                   not run     +1.9        +1.9
Worst slew, SS, sign-off (limit 320)        not read    309.4       309.4
SLVT share                                  8.7%        8.7%        8.7%
Cells                                       44,132      44,545      44,549
==========================================  ==========  ==========  ==========

Sign-off's worst setup ends after round 2 are the scan lockup latches
(``u_scan_lockup_stop*``), which borrow and read 0.0 ps as in the base
(runs/correlation.rst, section 2), and then ``u_stop1/vault1_req_ready`` at
+1.1 ps, ``u_stop1/vault1_rsp_valid`` at +1.9 ps and
``u_stop1/vault1_rsp_flit[121]`` at +3.6 ps. The flow's timer reads
``u_stop1/vault1_req_ready`` 1.7 ps worse, at -0.6 ps, as it reads input
port paths 1.5 ps worse than sign-off (runs/correlation.rst, section 2.2).
The margin on the W1 vault inputs is therefore about 1 ps. Hold in shift mode
is worst at ``u_egress3.u_input0.entry_data[131]`` (+1.8 ps), a scan path
that the rounds did not touch, and the worst functional hold end is a vault
input of ``u_stop0`` (+4.8 ps).

4 Sign-off checks
=================

``signoff run signoff/ostracod_arb_eco.toml -j 3 --only
slack,electrical,frozen,routing,placement,goals -D base=build/h_eco2/arb_base
-D eco=build/h_eco2/arb_base/eco --out build/h_eco2/top_eco`` was run on
round 2. It was stopped after 24 minutes, with the routing check unfinished,
so that flat timing could run before the deadline of this work. The result
lines it printed were::

    PASS  placement    4 of 4 items passed, 156 s
    PASS  frozen       7 of 7 items passed, 247 s
    PASS  electrical   13 of 13 items passed, 1418 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 1418 s
            note: timed by the project's Liberty views as given, not flat: ring_stop

The frozen check passed ports, logic, clock tree, pins, pin order, outline
and placement against the base's DEF. The routing check had finished its
first column of tiles (x below 46.4 um). Its tile reports there list 188
markers (123 end-of-line keep-out, 21 metal spacing, 18 minimum width, 14
corner spacing, 12 end-of-line spacing). Of nine nets named in those
markers, eight have the same wires in the base's DEF as in the round's. Whether the check counts them, and whether the base has them too,
is not known, since the check did not end and was not run on the base. The
goals check, which prints after the others, did not report. A second run
with ``--only frozen,goals`` (``build/h_eco2/top_eco_goals``) passed frozen
again, with 417 cells added, 229 resized (Vt swaps included), none moved or
removed and 4,183 nets rewired, and ended in an error of goals: the top's
limits hold the bench's throughput and latency goals and the die area, which
such a subset does not measure. The ECO's own goals are a period of
0.833 ns and 646 changed cells against the base's 44,132 (1.46%, limit 4%).

Flat timing of the top at 833 ps with the ECO'd stop in all eight places
(``make`` of the sessions ``833/flat-func-SS``, ``-TT`` and ``-FF`` with
``FLAT=build/flat_timing_eco FLAT_STOP=build/ring_stop/eco
FLAT_TOP=build/h_eco2/arb_base/eco``, 4 threads, one session at a time) read
the netlists and sign-off's extractions of both levels. Its figures, in ps,
are below.

======  ===========  ==========  =============  ==============  =============  ==============
Corner  Setup WNS    Hold WNS    Setup inside   Hold inside     Setup top to   Hold top to
                                 the stops      the stops       stop           stop
======  ===========  ==========  =============  ==============  =============  ==============
SS      -0.4 (FAIL)  +8.7        +32.3          +14.0           -0.4           +13.6
TT      +1.7         +9.2        +211.4         +9.2            +122.3         +11.9
FF      +63.8        +4.0        +247.6         +5.1            +189.6         +4.0
======  ===========  ==========  =============  ==============  =============  ==============

The one failing end at SS runs from ``vault3_req_ready`` into ``u_stop1``
through its input buffer and three gates to the enable of the clock gate
``g_request[1].u_output.u_skid_gate``, at -0.4 ps. That is the path behind
the stop pin ``u_stop1/vault1_req_ready``, which the flow's timer reads at
-0.6 ps against the stop's view and sign-off at +1.1 ps. The flat timer is
the layout tool's, which reads input port paths about 1.5 ps worse than
sign-off, so the flat figure and sign-off's agree within that. Inside the
eight stops, setup is +32.3 ps at SS and hold +5.1 ps at FF, so the stop's
single ECO holds in every placement.

5 Grid
======

``make check-grid-frozen-ostracod_arb`` found the 215,031 supply shapes of
the result equal to the base's (0 missing, 0 added), and ``make
test-grid-frozen-ostracod_arb`` failed the check on a copy with one VDD strap
cut 1 um short.

6 Make rule and base
====================

The ECO make rules took the base's final database as a prerequisite. Commit
9fdb706 changed ``tools/top_layout.tcl``, which every stage stamp of the base
top hashes, after the base was built, so the first ``make eco-ostracod_arb``
started to rebuild the base top at the ECO's 4 threads. It was stopped after
11 s, having rewritten ``build/ostracod_arb/floorplan.odb`` (same content),
its DEF, the stop abstract copy (same content), ``floorplan.sum``,
``place.sum`` and the floorplan and placement logs. The rounds then ran on a
copy of run 09's final files, which has no rules of its own. The ECO's make
rules now hash the base's files in a stamp of their own (``eco/base.sum``)
and no longer take them as prerequisites, so that an ECO never starts a
stage of the base (commit f55309f). The rounds' own stamps read as before,
and a dry run of ``make eco`` with that commit runs no stage and no round.

7 What is left
==============

The top's margin on the W1 vault inputs is about 1 ps in sign-off and
-0.4 ps in flat timing at SS. A Vt swap of the two LVT repeaters still on
the ``vault1_req_ready`` leg would give it room. Round 2 did not take them,
because its steps keep a change only where it raises the worst slack or the
total, and its timer read every end at 0.0 ps or better before hold repair.
A third round with a setup margin on the sizing and swap steps is the next
step. The routing check of round 2 did not finish, and its
first tiles list markers, so the top's ECO is not shown routing-clean by
sign-off. Goals, DRC, LVS, equivalence, grid (sign-off's), the shift-mode
flat sessions and the rest of the whole sign-off were not run on the top's
ECO. The ECO was made on run ostracod_arb-09, and the base top is being
rebuilt with a larger hold margin (commit 9fdb706), so it must be made
again on that base.
