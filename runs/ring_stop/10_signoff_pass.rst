.. ============================================================================
.. 10_signoff_pass.rst  Whole sign-off run of the stop that passes
.. ============================================================================

=========================================
Run 10: whole sign-off of the stop passes
=========================================

The sign-off command was run whole on the routed stop of run ring_stop-08
(``signoff run signoff/ring_stop.toml -j 12 --record``) at commit 05c3c68,
with the pending list of commit e115746, which no longer lists the stop. The
stop's RTL is that of commit 7260344, whose synthesis netlist equals that of
run 08, and the bench is that of commit 05c3c68, which catches 26 of the 30
drawn mutants. It took 16 minutes 16 seconds. Every check that applies
passed, the mutant bar among them, and the figures written to
``runs/signoff.csv`` by ``--record`` equal those committed there.

The verdict was::

    SIGNOFF PASS ring_stop: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

1 Checks
========

Each check's result line of the run is below::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    6 of 6 items passed, 51 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  macros       7 of 7 items passed, 98 s
    PASS  crossings    2 of 2 items passed, 122 s
    PASS  parasitics   3 of 3 items passed, 191 s
    PASS  electrical   13 of 13 items passed, 192 s
    PASS  slack        36 of 36 items passed, 193 s
    PASS  corners      11 of 11 items passed, 193 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  lvs          7 of 7 items passed, 214 s
    PASS  rtl          7 of 7 items passed, 387 s
    PASS  routing      6 of 6 items passed, 444 s
    PASS  bench        15 of 15 items passed, 533 s
    PASS  coverage     4 of 4 items passed, 541 s
    PASS  drc          3 of 3 items passed, 608 s
    PASS  gatesim      24 of 24 items passed, 743 s
    PASS  power        3 of 3 items passed, 802 s
    PASS  ir           2 of 2 items passed, 864 s
    PASS  mutants      2 of 2 items passed, 932 s
    PASS  exceptions   3 of 3 items passed, 965 s
    PASS  clocks       10 of 10 items passed, 965 s
    PASS  constrained  19 of 19 items passed, 965 s
    PASS  sdc          20 of 20 items passed, 966 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       28 figures were written to runs/signoff.csv, not compared

2 Failed and open items
=======================

The items that failed or stayed open, as the run printed them (cut at 150
characters)::

    none

3 What the run leaves out
=========================

The command's own notes name what it did not judge. The DRC deck ran on 36 of
the stop's 162 windows, drawn by its default seed. The SRAM's timing and power
rest on its typical-only view and its stated 4 mW, so slack at the SRAM pins,
power and IR drop are estimates. The equivalence of the final netlist compares
with ``scan_en`` and ``test_mode`` at 0, and 43 of its 39,869 compare points
rest on 20,000 random cycles rather than a proof. Four mutants over all
modules and four in control logic survive (listed by the run), in logic that
no route of at most three hops reaches or that no port shows. The project's
own floorplan check still lists two items of the stop in ``signoff/pending``:
ring pins not aligned in and out, and M1 and M2 supply pin stubs.
