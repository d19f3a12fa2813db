.. ============================================================================
.. make_signoff_cda1fbf.rst  make signoff from a clean checkout at cda1fbf
.. ============================================================================

=====================================================
make signoff from a clean checkout at commit cda1fbf
=====================================================

``make signoff`` was started at 14:07 in a fresh clone of commit cda1fbf with
an empty build folder (``build`` a link to an empty cache folder), on 8 layout
threads. It rebuilt both levels and both revisions and ran the whole
sign-offs in the order of ``mk/signoff.mk``: the stop's ECO and base beside
the base top's build, then the top's ECO, then the own checks beside the ECO
top's sign-off, and the base top's sign-off last. The base top's sign-off did
not run to its end within the session (section 4), so this run is not the
release run.

1 Builds
========

Every build repeated the recorded runs figure for figure:

* The stop (run ring_stop-12): 45,328 placed cells; sign-off setup +25.1 ps
  at 869.5 ps and hold +1.8 ps, as recorded.
* The stop's ECO round 1: 9 sizes and 38 hold buffers, 47 cells (0.10%),
  flow setup -5.7 ps and hold +4.0 ps, 93 nets routed again, no router
  marker (run ring_stop-eco1).
* The top (run ostracod_arb-10): 47,026 placed cells; flow setup -0.0 ps at
  869.5 ps and -1.5 ps at 833 ps, hold +15.0 ps at FF.
* The top's ECO rounds 1 and 2: 342 and then 348 cells in all (0.73% and
  0.74% of 47,026), one base hold buffer taken out in each round (runs
  ostracod_arb-eco1 and -eco2 of commit dc27286).

2 Stop sign-offs
================

Both ran with ``--release``, which allows nothing open and compares the
figures with the recorded run (``record`` check), with 6 jobs beside the
top's build. Their result lines were::

    SIGNOFF PASS ring_stop_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS ring_stop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       30 of 30 items passed, 0 s

Their report figures are those recorded: the ECO'd stop +11.3 ps of setup at
833 ps and +4.5 ps of hold, 101.1 mW, a change share of 0.104%; the base
+25.1 ps at 869.5 ps and +1.8 ps, 98.3 mW.

3 Own checks
============

The own checks of both revisions ran beside the ECO top's sign-off
(``build/checks/own_checks.log``) and passed, each miss gated by
signoff/pending:

* Equivalence of both final base netlists with the RTL, and of both ECO
  netlists with the base's netlists (frozen proof) and with the RTL: each
  EQUIVALENT, exit 0.
* Supply wires of the ECO against the base's: 40,352 shapes at the stop and
  215,031 at the top, 0 missing and 0 added.
* Flat timing at 869.5 ps (``flat-timing``) and at 833 ps with the ECO'd
  stop in all eight places (``flat-timing-eco``): PASS. At 833 ps the flat
  sessions read setup -0.0 ps at SS (the lockup latches; top to stop +5.1
  ps, inside the stops +32.3 ps) and hold +5.1 ps at FF.
* Floorplan, layout target, scan flush, X check, cell kinds, the own
  mutants (every survivor caught in the stop module) and the stop-feed
  drop (at most 0.0245% a rail a stop): PASS.
* Flow gates: the stop's 32 items passed; the top's 32 items with the one
  listed miss (``flow-gate-ostracod_arb/router_violations``, the notch pin
  markers).
* Hand-off views of both levels and revisions: every folder's check passed
  (15 items each).

4 Top sign-offs
===============

The ECO top's whole sign-off (``signoff run signoff/ostracod_arb_eco.toml -j 8
--record``, on the final rounds with the hold take-out step) started at
15:19. Among its result lines were::

    PASS  frozen       8 of 8 items passed, 360 s
    PASS  gatesim      24 of 24 items passed, 564 s
    OPEN  mutants      1 of 2 items passed, 1502 s
    PASS  lvs          7 of 7 items passed, 2292 s
    PASS  electrical   13 of 13 items passed, 2450 s
    PASS  slack        36 of 36 items passed, 2451 s
    PASS  grid         7 of 7 items passed, 2610 s
    PASS  drc          3 of 3 items passed, 3382 s

with lock, size, structure, design, equiv, rtl, bench, coverage, placement,
crossings, parasitics and corners passed as well. The mutant check is open
as its row in signoff/pending says (25 of 30, the stop mutated in one copy).

5 Verdict
=========

The run ended after 6,255 seconds with::

    PASS  routing      6 of 6 items passed, 6255 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN ostracod_arb_eco (not signed off): 28 passed; open: mutants, ir; not applicable: antenna, rebuilt, faults, record

Its report gives setup 0.0 ps at 833 ps at SS (the lockup latches), hold
+5.4 ps at FF, a change share of 0.740% and 845.6 mW. Every check passed but
the two listed with a reason that starts with ``tool:``: IR, which loads each
hardened stop as one point at its centre and reads 2.222% at ``u_stop0``,
and mutants (25 of 30). Its 29 figures, written by ``--record`` to
``runs/signoff.csv`` as the rows of ``ostracod_arb_eco``, are committed with
this record. The base top's sign-off then started and was stopped with the
session.

