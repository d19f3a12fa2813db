.. ============================================================================
.. make_signoff_64a61d7.rst  make signoff from a clean checkout at 64a61d7
.. ============================================================================

=====================================================
make signoff from a clean checkout at commit 64a61d7
=====================================================

``make signoff`` was started at 17:57 in a fresh clone of commit 64a61d7 with
an empty build folder (``build`` a link to an empty cache folder), on 8 layout
threads, on a machine with 15 cores. It rebuilt both levels and both
revisions and ran the four whole sign-offs one at a time in the order of
``mk/signoff.mk``: the stop's ECO and base beside the base top's build and
the top's ECO rounds, then the ECO top's sign-off beside the own checks, and
the base top's sign-off last. It ran to its end (section 6). This is the
run that release 1.0 quotes.

1 Builds
========

Every build repeated the recorded runs figure for figure (the same
figures as the run of commit cda1fbf, runs/make_signoff_cda1fbf.rst):

* The stop (run ring_stop-12), done at 18:04: 45,328 placed cells.
* The stop's ECO round 1, done at 18:08: 9 sizes and 38 hold buffers, 47
  cells (0.10% of 45,328), flow setup -5.7 ps at 833 ps and hold +4.0 ps,
  93 nets routed again, no router marker (run ring_stop-eco1).
* The top (run ostracod_arb-10), done at 18:15: 47,026 placed cells.
* The top's ECO rounds 1 and 2, done at 18:52: 342 and then 348 cells in
  all (0.73% and 0.74% of 47,026), one base hold buffer taken out in each
  round, 644 nets routed again in round 1, no router marker apart from the
  224 listed notch pin markers (runs ostracod_arb-eco1 and -eco2).

2 Stop sign-offs
================

Both ran with ``--release``, which allows nothing open and compares the
figures with the recorded run (``record`` check), with 6 jobs beside the
top's build and ECO rounds. The ECO stop's ran from about 18:12 to 18:38 and
the base stop's from 18:38 to 19:05. Their result lines were::

    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS ring_stop_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS ring_stop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Their figures are the recorded ones: the ECO'd stop +11.3 ps of setup at
833 ps and +4.5 ps of hold, 101.1 mW, a change share of 0.104%; the base
+25.1 ps at 869.5 ps and +1.8 ps, 98.3 mW.

3 Own checks
============

The own checks of both revisions ran beside the ECO top's sign-off
(``build/checks/own_checks.log``) and passed, each miss gated by
signoff/pending:

* Equivalence of both final base netlists with the RTL, and of both ECO
  netlists with the base's netlists (frozen proof, register by register) and
  with the RTL: each EQUIVALENT, exit 0.
* Supply wires of the ECO against the base's: 40,352 shapes at the stop and
  215,031 at the top, 0 missing and 0 added.
* Flat timing at 869.5 ps (``flat-timing``) and at 833 ps with the ECO'd
  stop in all eight places (``flat-timing-eco``): PASS. At 869.5 ps the flat
  sessions read setup -0.0 ps at SS (the lockup latches; top to stop +18.9
  ps) and hold +5.1 ps at FF; at 833 ps with the ECO'd stop setup -0.0 ps at
  SS (top to stop +5.1 ps, inside the stops +32.3 ps) and hold +5.1 ps at
  FF. The base at 833 ps reads -3.0 ps at SS, which the check expects.
* Floorplan (23 and 21 items), layout targets, scan flush, the four-state
  reset check, cell kinds, the own mutants (every survivor of the top's
  mutant check caught in the stop module in every copy) and the stop-feed
  drop (at most 0.0245% a rail a stop, 6,720 and 7,140 V6 cuts): PASS.
* Flow gates: the stop's 32 items passed; the top's 32 items with the one
  listed miss (``flow-gate-ostracod_arb/router_violations``, the notch pin
  markers).
* Hand-off views of both levels and revisions: every folder's check passed
  (15 items each).

4 ECO top sign-off
==================

The ECO top's whole sign-off (``signoff run signoff/ostracod_arb_eco.toml -j
8 --record``) ran from 19:09 to 20:39 (5,448 s). Among its result lines
were::

    PASS  frozen       8 of 8 items passed, 313 s
    PASS  gatesim      24 of 24 items passed, 487 s
    OPEN  mutants      1 of 2 items passed, 1208 s
    PASS  grid         7 of 7 items passed, 1716 s
    PASS  electrical   13 of 13 items passed, 1866 s
    PASS  slack        36 of 36 items passed, 1867 s
    PASS  drc          3 of 3 items passed, 2879 s
    OPEN  ir           1 of 2 items passed, 5246 s
            fail drop/VDD: 2.222 % (at most 1), 15.6 mV at u_stop0 (100.656, 56.55)
    PASS  routing      6 of 6 items passed, 5448 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN ostracod_arb_eco (not signed off): 28 passed; open: mutants, ir; not applicable: antenna, rebuilt, faults, record

with lock, size, structure, design, equiv, rtl, bench, coverage, crossings,
placement, macros, parasitics, corners and LVS passed as well. Its report
gives setup 0.0 ps at 833 ps at SS (the lockup latches), hold +5.4 ps at FF,
a change share of 0.740% and 845.6 mW. The two open items are those listed
with a reason that starts with ``tool:``: the IR check loads each hardened
stop as one point at its centre (2.222% at ``u_stop0``), and the mutant
check mutates one copy of the hardened stop (25 of 30, survivors 0, 2, 26,
29 and 31 as before). ``--record`` wrote its 29 figures to
``runs/signoff.csv``; they are the same as those of the run of commit
cda1fbf, value for value.

5 Base top sign-off
===================

The base top's whole sign-off (``signoff run signoff/ostracod_arb.toml -j 8
--record``) ran from 20:40 to 22:16 (5,812 s). Among its result lines
were::

    OPEN  mutants      1 of 2 items passed, 1279 s
    PASS  grid         7 of 7 items passed, 1587 s
    PASS  lvs          7 of 7 items passed, 1979 s
    PASS  electrical   13 of 13 items passed, 2355 s
    PASS  slack        36 of 36 items passed, 2355 s
    PASS  power        3 of 3 items passed, 2647 s
    PASS  drc          3 of 3 items passed, 3250 s
    OPEN  ir           1 of 2 items passed, 5589 s
            fail drop/VDD: 2.1601 % (at most 1), 15.1 mV at u_stop0 (100.656, 56.55)
    PASS  routing      6 of 6 items passed, 5812 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN ostracod_arb (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

with lock, size, structure, design, equiv, rtl, coverage, bench, crossings,
placement, gatesim, macros, parasitics, corners, exceptions, clocks,
constrained and sdc passed as well. Its report gives setup 0.0 ps at 869.5
ps at SS (the lockup latches), hold +2.5 ps at FF and 821.6 mW. The two open
items are the listed tool rows, with the same readings as in the run of
commit 72bbccc: IR 2.1601% at ``u_stop0``'s one-point load, and mutants 25
of 30 with survivors 0, 2, 26, 29 and 31. Where that run reported IR as
failed, because its row was added after the run had started, this run
reports it open. ``--record`` wrote its 28 figures to ``runs/signoff.csv``,
value for value those of the run of commit 72bbccc.

6 Verdict
=========

``make signoff`` ended at 22:17 with status 0, after 4 hours 20 minutes:

=====================  ==========================================  ========
Configuration          Verdict                                     Time (s)
=====================  ==========================================  ========
``ring_stop_eco``      SIGNOFF PASS (``--release``), 30 passed     about
                                                                   1,560
``ring_stop``          SIGNOFF PASS (``--release``), 29 passed     about
                                                                   1,610
``ostracod_arb_eco``   SIGNOFF OPEN, 28 passed; open: mutants, ir  5,448
``ostracod_arb``       SIGNOFF OPEN, 27 passed; open: mutants, ir  5,812
=====================  ==========================================  ========

Both stops are signed off. Neither top is: in each, every check passed but
the IR and mutant items, which signoff/pending lists with a reason that
starts with ``tool:`` and which the project's own checks stand in for
(``make check-stop-feed``, ``make mutants-own``), both passed in this run.
The recorded figures of all four configurations are unchanged, so this
record commits no new rows of ``runs/signoff.csv``.
