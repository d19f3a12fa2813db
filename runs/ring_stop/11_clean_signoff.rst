.. ============================================================================
.. 11_clean_signoff.rst  Whole sign-off of the stop from a clean build
.. ============================================================================

=====================================================
Run 11: whole sign-off of the stop from a clean build
=====================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` was run in a fresh
clone of commit 72bbccc with an empty build folder. It built the stop from
its RTL (run ring_stop-12: synthesis, floorplan, placement, tree, routing,
fill, GDS and the three timing views; its figures equal those of the earlier
build of run ring_stop-12) and ran the stop's whole sign-off
(``signoff run signoff/ring_stop.toml -j 10 --record``), which took 19
minutes 18 seconds. The figures that ``--record`` wrote to
``runs/signoff.csv`` are committed with this record.

The verdict was::

    SIGNOFF PASS ring_stop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

1 Checks
========

Each check's result line of the run is below::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 23 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  lvs          7 of 7 items passed, 137 s
    PASS  parasitics   3 of 3 items passed, 144 s
    PASS  electrical   13 of 13 items passed, 145 s
    PASS  slack        36 of 36 items passed, 146 s
    PASS  corners      11 of 11 items passed, 146 s
    PASS  crossings    2 of 2 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  macros       7 of 7 items passed, 301 s
    PASS  bench        15 of 15 items passed, 356 s
    PASS  routing      6 of 6 items passed, 483 s
    PASS  coverage     4 of 4 items passed, 484 s
    PASS  drc          3 of 3 items passed, 759 s
    PASS  rtl          7 of 7 items passed, 764 s
    PASS  gatesim      24 of 24 items passed, 872 s
    PASS  power        3 of 3 items passed, 940 s
    PASS  ir           2 of 2 items passed, 1035 s
    PASS  mutants      2 of 2 items passed, 1091 s
    PASS  exceptions   3 of 3 items passed, 1156 s
    PASS  clocks       10 of 10 items passed, 1156 s
    PASS  constrained  19 of 19 items passed, 1157 s
    PASS  sdc          20 of 20 items passed, 1158 s
    PASS  goals        1 of 1 items passed, 0 s

2 Figures
=========

=========================================  ==========================================
Figure                                     Value (runs/signoff.csv, or as named)
=========================================  ==========================================
Setup slack at 869.5 ps, worst corner      +25.1 ps (+5.2 ps in run ring_stop-10)
Hold slack, worst corner                   +1.8 ps (+7.2 ps in run ring_stop-10)
Cell area                                  8,073.5 um2
Core area                                  15,355.9 um2 (rows one row inside the
                                           north and south edges)
Die area (goal: at most 15,452.5 um2)      15,452.5 um2
Power                                      98.3 mW (SRAMs on a typical-only view)
Static IR drop, VDD and VSS                1.07% and 0.97% (7.5 and 6.8 mV), read
                                           from the check's voltage files
Mutants caught, all and control            26 of 30 and 16 of 20 (four survivors
                                           each, listed in the report)
Timed endpoints                            53,476
=========================================  ==========================================

The hold slack fell from +7.2 to +1.8 ps with hold repaired on extracted
routes only and slew repaired 45% under the limit; it is positive at every
corner in both modes. Flat timing of the top, which reads the stop's hold
inside the top, is among the project's own checks of the same ``make
signoff``.

3 Changes since run 10
======================

Run record ``runs/ostracod_arb/09_closure.rst`` gives them: every shape
inside the outline, ring pins facing each other, M6-only supply pins, hold
repaired on extracted routes only, and slew repaired 45% under the limit.
