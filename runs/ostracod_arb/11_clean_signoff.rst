.. ============================================================================
.. 11_clean_signoff.rst  Whole sign-off of the top from a clean build
.. ============================================================================

====================================================
Run 11: whole sign-off of the top from a clean build
====================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` was run in a fresh
clone of commit 72bbccc with an empty build folder. After the stop (run
record ``runs/ring_stop/11_clean_signoff.rst``, SIGNOFF PASS) it built the top
in a make of its own (run ostracod_arb-10: 47,026 placed cells, no router
marker besides the 224 notch pin markers, setup 0.0 ps at 869.5 ps and -1.5
ps at 833 ps, hold +15.0 ps at FF in the flow) and ran the top's whole
sign-off (``signoff run signoff/ostracod_arb.toml -j 10 --record``), which
took 87 minutes 26 seconds. The figures that ``--record`` wrote to
``runs/signoff.csv`` are committed with this record.

The verdict was::

    SIGNOFF FAIL ostracod_arb (not signed off): 27 passed; failed: ir; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

1 Checks
========

Each check's result line of the run is below::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 145 s
    PASS  rtl          6 of 6 items passed, 264 s
    PASS  bench        15 of 15 items passed, 278 s
    PASS  crossings    2 of 2 items passed, 309 s
    PASS  coverage     4 of 4 items passed, 320 s
    PASS  gatesim      24 of 24 items passed, 484 s
    OPEN  mutants      1 of 2 items passed, 1045 s
    PASS  grid         7 of 7 items passed, 1231 s
    PASS  power        3 of 3 items passed, 1571 s
    PASS  lvs          7 of 7 items passed, 1708 s
    PASS  macros       7 of 7 items passed, 1919 s
    PASS  placement    4 of 4 items passed, 2147 s
    PASS  parasitics   3 of 3 items passed, 2320 s
    PASS  electrical   13 of 13 items passed, 2321 s
    PASS  slack        36 of 36 items passed, 2322 s
    PASS  corners      11 of 11 items passed, 2322 s
    FAIL  ir           1 of 2 items passed, 2613 s
    PASS  drc          3 of 3 items passed, 2615 s
    PASS  exceptions   3 of 3 items passed, 4931 s
    PASS  clocks       13 of 13 items passed, 4932 s
    PASS  constrained  19 of 19 items passed, 4932 s
    PASS  sdc          20 of 20 items passed, 4936 s
    PASS  routing      6 of 6 items passed, 5246 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s

Electrical (the two slew pins of run 07 and the two that followed), slack
(hold at the stops' vault inputs), levels (the stop's PASS on the same GDS
and RTL), DRC, LVS, routing and the goals, the die area among them, pass
where earlier whole runs failed or were open.

2 The two items not passed
==========================

``ir``::

    FAIL  ir           1 of 2 items passed, 2613 s
            fail drop/VDD: 2.1601 % (at most 1), 15.1 mV at u_stop0 (100.656, 56.55)

The check's VDD voltage file holds one node for each stop, at the stop's
centre: 2.16% below VDD at u_stop0 to u_stop4 and 2.03% at u_stop5 to
u_stop7 (VSS: 0.93% and 0.85%). Each stop's 98.31 mW (its own run) enters
through 320 V6 via arrays a rail (6,720 VDD and 7,140 VSS cuts, counted by
``make check-stop-feed``) from the top's M7 straps into its 60 M6 pin shapes
a rail, and is spread over the stop's own grid, whose drop the stop's run
measures (1.07% and 0.97%). The same voltage files give the top's own cells
at most 0.64% (VDD, bus_repeater58858) and 0.72% (VSS, bus_repeater57936).
The drop through the feed's cuts, at the kit's 8.2 ohm a cut, is 0.17 mV
(0.025%) a rail. The check loads each hardened stop as one point, which the
stops' pins and via arrays do not do; the item stands in signoff/pending with
a reason starting with ``tool:``, and ``make check-stop-feed`` stands in for
the top's share (seen to fail at 7.88% on a copy with u_stop3's VDD fed by
one via array). The row was added after this run had started, so the run
reports the item as failed, not open. The IR check alone was run again on
the same build with the row in place (``signoff run signoff/ostracod_arb.toml
-j 4 --only ir``, commit 72bbccc with the pending list of this record's
commit, 18 minutes): it read the same 2.1601% and reported ``OPEN  ir``.

``mutants``: 25 of 30 over all modules (bar 26), 17 of 20 in control logic
(bar 14, passes), listed in signoff/pending: the check flattens the top and
mutates one copy of the stop, which is hardened once and placed eight times.
The five survivors lie at stop positions that no route reaches, and ``make
mutants-own`` catches the same mutations in the stop module in every copy
(run record ``runs/ostracod_arb/08_mutants.rst``).

3 Figures
=========

=========================================  ==========================================
Figure                                     Value (runs/signoff.csv, or as named)
=========================================  ==========================================
Setup slack at 869.5 ps, worst corner      0.0 ps (the scan lockup latches)
Hold slack, worst corner                   +2.5 ps (-7.6 ps in the subset on run
                                           ostracod_arb-09, hold margin 5 ps)
Power                                      821.6 mW, each stop at 98.31 mW
Cell area (the top's own cells)            6,950.0 um2
Die area (goal: at most 261,156 um2)       261,156 um2 (bounding box)
Synthesized cells                          23,300
Timed endpoints                            42,892
=========================================  ==========================================
