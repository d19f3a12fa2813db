.. ============================================================================
.. 12_eco.rst  Timing ECO of the top at 833 ps on run ostracod_arb-10
.. ============================================================================

===========================================================
Run 12: timing ECO of the top at 1.2 GHz on ostracod_arb-10
===========================================================

The top's 1.2 GHz timing ECO was made again on the final routed base, run
ostracod_arb-10 of the clean build of commit 72bbccc (47,026 cells; 4% limit
1,881 cells), with the ECO'd stop's views and GDS (runs/ring_stop/12_eco.rst)
in all eight slots. It replaces the rounds of runs/ostracod_arb/10_eco.rst,
whose base (run 09) run 10 superseded. The rounds ran in the clone that holds
that clean build, pulled to the commits named below; the base's database has
the SHA-256 that the ECO's base stamp holds. clk is timed at 833 ps and
cfg_clk at 1,666 ps.

Figures named flow are the layout tool's timer on sign-off's own extraction of
the round, one corner a session (each round's row in ``eco_N.figures``).
Figures named sign-off are from the whole ECO sign-off of section 5.

1 Base with the ECO'd stop
==========================

On sign-off's extraction of the base and the ECO'd stop's views, the round's
start reads as below, in ps (the round's own session, SS and FF loaded).

=========================  ==========  ===========  =====  ============================================
Check                      WNS         TNS          Ends   Worst end
=========================  ==========  ===========  =====  ============================================
Setup, SS, func            -9.8        -51.8        14     ``u_stop1/vault1_req_ready`` from
                                                           ``vault3_req_ready``
Hold, FF                   -1.5        -3.7         4      ``u_stop4/vault0_rsp_flit[103]``
=========================  ==========  ===========  =====  ============================================

Every failing setup end is a vault input of ``u_stop1`` (slot W1), as on run
09, and every failing hold end a vault input of ``u_stop4``. The base's 15 ps
of hold margin on extracted routes (runs/ostracod_arb/09_closure.rst) left
217 hold misses of run 09 at four.

2 Rounds
========

Each round is the script of 10_eco.rst: slew and load repair, setup repair at
SS with 3 ps of margin and no cell moved, sizing along the paths left, the
held bus repeaters and link port buffers allowed their SLVT twin where it
raises the worst slack, and hold repair at FF with 5 ps beyond the
uncertainty. A size that does not fit where its cell stands is taken back,
only added cells are legalized, and only the nets of changed cells are routed
again. Since commit dc27286 a round also takes out one base hold buffer
(``hold*``) on each path that still misses setup within 3 ps where the
path's end has at least 30 ps of hold at FF; its loads move to its input net,
which is routed again, and the hold repair that follows would put a buffer
back on any end left short.

2.1 First sequence, without the take-out step
---------------------------------------------

The first two rounds (commit 1b16447) changed 341 and 7 cells (348, 0.74%).
Round 1 repaired every end that it started from, but its own routing made a
new one: ``u_stop1/vault0_rsp_flit[78]`` read -24.4 ps on sign-off's
extraction of round 1, although no cell of its path had changed and its wires
were the same in the DEF. The net ``bus_wire60072`` from the port buffer
``input1718`` (BUFx2) to the first bus repeater, which runs 92 um on M6,
read 26.0 fF against 16.0 fF in the base's extraction: a net routed again in
round 1 had taken the M6 track beside it, and the port buffer's slew rose to
188.9 ps. Round 2 swapped that port buffer and hold buffers of the path to
SLVT.

The flow then read -0.5 ps at ``u_stop1/vault1_req_ready`` from
``vault3_req_ready``::

    vault3_req_ready (in)                               8.4  837.7
    hold69318 .. hold69321 (4 x BUFx6f, SLVT)          67.5  905.2
    input1744/Y (BUFx12f, SLVT)                        17.5  922.7
    bus_repeater60253/Y (BUFx12f, SLVT)                39.2  961.9
    bus_repeater60252/Y (BUFx12f, SLVT)                44.8 1006.8
    u_stop1/vault1_req_ready (ring_stop)               11.7 1018.5
    required (clock 223.2 ps, uncertainty 25.0, setup 13.2)  1018.0

Flat timing at 833 ps read -0.3 ps at SS on the same end, and the whole ECO
sign-off of that result (section 6.1) -1.2 ps. A third round, timing SS and
FF in one session, read the start at -0.0 ps, since the port budgets'
reference register is chosen at the corners loaded, and changed no cell. In
a layout session with one corner loaded, every other size of the four hold
buffers made setup worse (BUFx2 -12.4 ps, BUFx12f -3.8 ps), while the pin had
73.2 ps of hold at FF: the four buffers are the base's 15 ps hold margin at
the stops' vault inputs, far more than this pin needs. Taking one out is the
fix at the cause, and the round got the step above.

2.2 Final sequence
------------------

The rounds were made again from the base with the step, with ``make
eco-ostracod_arb ARB_ECO_BASE=build/arb_b ARB_ECO_ROUNDS="1 2"``, where
``build/arb_b`` links every file of the base's folder and holds its own ECO
folder (the first sequence's folder was in use by its sign-off). They were
run twice with the script of commit dc27286, the second time because the ECO
configuration, an input of every
round's stamp, had changed; both runs gave the same rounds.

=================================  ===========  ===========
Figure                             Round 1      Round 2
=================================  ===========  ===========
Resized                            205          2
Vt swaps                           27           5
Added                              109          0
Base hold buffers taken out        1            1
Sizes taken back, no room          18           1
Held buffers swapped to SLVT       4            0
Running total (of 1,881)           342 (0.73%)  348 (0.74%)
Nets routed again                  644          14
Router markers                     0 (+224)     0 (+224)
=================================  ===========  ===========

The running total counts resized, swapped, added and taken-out cells; a cell changed in both rounds counts once. The
(+224) are the AXI4-Lite pin markers at the notch, counted apart as in the
base's route (runs/ostracod_arb/09_closure.rst, section 4). Round 1's 109
added cells are 87 hold buffers and 22 setup buffers; of its 205 resized
cells, 96 are base hold buffers and 31 input port buffers. Round 1 took out
``hold69318`` (the path above) and round 2 ``hold69698``, on a ``u_stop1``
vault input. A third round on the final sequence found no end to repair and
changed no cell, and was discarded; the ECO's default rounds are two
(``mk/eco.mk``).

3 Figures
=========

=======================================  ==========  ==========  ==========
Figure (flow, ps)                        Base        Round 1     Round 2
=======================================  ==========  ==========  ==========
Setup WNS, SS, func                      -9.8        -23.5       0.0
Setup TNS, SS, func                      -51.8       -30.6       0.0
Setup ends missing, SS, func             14          2           0
Hold WNS, FF, func                       -1.5        +5.9        +5.9
Hold WNS, FF, shift                      not run     +5.9        +5.9
Setup WNS, SS, shift                     not run     +4,479.8    +4,479.8
SLVT share                               8.2%        8.2%        8.2%
Cells                                    47,026      47,134      47,133
=======================================  ==========  ==========  ==========

The base column is the round's own session (SS and FF loaded). Round 1's
-23.5 ps is ``u_stop1/vault0_rsp_flit[78]``, made by round 1's routing as in
section 2.1, and round 2 repaired it. After round 2 the worst setup ends are
the scan lockup latches, which borrow and read 0.0 ps as in the base, then
``u_stop1/vault0_req_ready`` at +4.9 ps and ``u_stop1/vault1_rsp_valid`` at
+7.1 ps; the worst hold end is ``u_stop4/vault1_rsp_flit[109]`` at +5.9 ps.

4 Equivalence, grid and flat timing
===================================

On the final sequence's round 2:

* ``make equiv-eco-ostracod_arb`` proved the netlist equal to the base's
  final netlist (1 s) and to the RTL (11 s).
* ``make check-grid-frozen-ostracod_arb`` found its 215,031 supply shapes
  equal to the base's (0 missing, 0 added).
* ``make flat-timing-eco`` (the ECO'd top with the ECO'd stop in all eight
  places, sign-off's extractions of both, 833 ps) passed all six deciding
  sessions, in ps:

======  ===========  ==========  =============  ==============  ==============
Corner  Setup WNS    Hold WNS    Top to stop    Inside stops    Mode shift
                                 setup          setup           setup / hold
======  ===========  ==========  =============  ==============  ==============
SS      0.0          +14.0       +5.1           +32.3           +4,480.1 / +14.0
TT      +1.7         +9.2        +124.8         +211.4          +4,585.2 / +9.2
FF      +63.8        +5.1        +191.4         +247.6          +4,647.3 / +5.1
======  ===========  ==========  =============  ==============  ==============

The 0.0 ps at SS is the lockup latches. On the first sequence's round 2 the
same sessions read -0.3 ps at SS (top to stop, ``u_stop1/vault1_req_ready``).

5 Hand-off
==========

``make handoff`` built and checked the four hand-off folders on the first
sequence's round 2 (doc/integration.rst, section 8). On the final round 2,
``make handoff-ostracod_arb-eco`` built the top's ECO folder again and its
check passed all 15 items.

6 Sign-off
==========

6.1 First sequence
------------------

``make signoff-ostracod_arb_eco SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` on the
first sequence's round 2 (commit 29439ed) ran 5,364 s and ended::

    FAIL  slack        35 of 36 items passed, 2827 s
            fail setup/func/SS: -0.001205 ns (at least 0), vault3_req_ready to u_stop1/vault1_req_ready; 1 of 18790 endpoints miss, by 0.001205 ns in all
    OPEN  ir           1 of 2 items passed, 4094 s
            fail drop/VDD: 2.222 % (at most 1), 15.6 mV at u_stop0 (100.656, 56.55) [open: tool: ...]
    OPEN  mutants      1 of 2 items passed, 2108 s
    PASS  routing      6 of 6 items passed, 5364 s
    SIGNOFF FAIL ostracod_arb_eco (not signed off): 27 passed; failed: slack; open: mutants, ir; not applicable: antenna, rebuilt, faults, record

Every other check passed, among them frozen, electrical, DRC, LVS, levels
(the stop's ECO PASS of runs/ring_stop/13_eco_signoff.rst), routing and the
goals. Its recorded figures were not kept, since the final sequence replaces
that result.

6.2 Final sequence
------------------

``signoff run signoff/ostracod_arb_eco.toml -j 8 --record -D base=build/arb_b
-D eco=build/arb_b/eco`` on the final round 2 (commit 9f1d777) ran for about
36 minutes and was then ended with the machine, before its verdict. Its log
and folder were in the build cache and were lost with it, so no figure of it
is recorded. The checks that had reported by then had passed: frozen (with
the two hold buffers under ``except``), rtl, bench, coverage, gate-level
simulation, grid, electrical and slack; mutants was open, as in its row of
signoff/pending. DRC, IR, routing and the rest had not reported. The final
sequence's whole sign-off was then run by the ``make signoff`` of commit
cda1fbf on a clean build that repeated both rounds cell for cell
(runs/make_signoff_cda1fbf.rst): SIGNOFF OPEN with 28 checks passed, setup
0.0 ps at 833 ps (the lockup latches), hold +5.4 ps at FF, the frozen check
with the two hold buffers under ``except``, and only IR (2.222% on the
one-point stop load) and mutants open, each listed with a reason that starts
with ``tool:``. Its figures are the ``ostracod_arb_eco`` rows of
runs/signoff.csv. The release run, the ``make signoff`` of commit 64a61d7,
repeated that verdict and every one of those figures
(runs/make_signoff_64a61d7.rst).
