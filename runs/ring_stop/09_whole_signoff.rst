.. ============================================================================
.. 09_whole_signoff.rst  Whole sign-off run of the routed stop
.. ============================================================================

=====================================
Run 09: whole sign-off of the stop
=====================================

The sign-off command was run whole on the routed stop of run ring_stop-08
(``signoff run signoff/ring_stop.toml -j 8 --record``) at commit b6713f6
(stop RTL of commit 7260344, whose synthesis netlist equals that of run 08,
and the bench of commit 1ea259c). It took 31 minutes 42 seconds. The verdict
was::

    SIGNOFF OPEN ring_stop (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

All 26 checks that apply passed. The one open check is mutants, listed in
``signoff/pending``: 25 of the 30 mutants drawn over all modules were caught
against a bar of 26, and 16 of the 20 in control logic against a bar of 14.
Gate-level simulation, which failed in the run of 10:48 because the bench
judged a handshake before reset, passed all 24 runs, from three random starts
and from all ones on the synthesis and final netlists. Coverage passed at
100% of lines and branches, with the saturation of the flow weight count
excluded for the reason given in the sign-off configuration. The figures
written to ``runs/signoff.csv`` by ``--record`` equal those committed there.

1 Checks
========

Each check's result line of the run is below::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    6 of 6 items passed, 48 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  lvs          7 of 7 items passed, 180 s
    PASS  parasitics   3 of 3 items passed, 247 s
    PASS  electrical   13 of 13 items passed, 248 s
    PASS  slack        36 of 36 items passed, 249 s
    PASS  corners      11 of 11 items passed, 249 s
    PASS  macros       7 of 7 items passed, 278 s
    PASS  crossings    2 of 2 items passed, 375 s
    PASS  equiv        6 of 6 items passed, 685 s
    PASS  bench        15 of 15 items passed, 1015 s
    PASS  routing      6 of 6 items passed, 1087 s
    PASS  coverage     4 of 4 items passed, 1177 s
    PASS  drc          3 of 3 items passed, 1243 s
    PASS  power        3 of 3 items passed, 1352 s
    PASS  rtl          7 of 7 items passed, 1360 s
    PASS  gatesim      24 of 24 items passed, 1406 s
    PASS  ir           2 of 2 items passed, 1463 s
    OPEN  mutants      1 of 2 items passed, 1698 s
    PASS  exceptions   3 of 3 items passed, 1890 s
    PASS  clocks       10 of 10 items passed, 1891 s
    PASS  constrained  19 of 19 items passed, 1891 s
    PASS  sdc          20 of 20 items passed, 1892 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       28 figures were written to runs/signoff.csv, not compared

2 What the run leaves out
=========================

The command's own notes name what it did not judge. The DRC deck ran on 36 of
the stop's 162 windows, drawn by its default seed. The SRAM's timing and power
rest on its typical-only view and its stated 4 mW, so slack at the SRAM pins,
power and IR drop are estimates. The equivalence of the final netlist compares
with ``scan_en`` and ``test_mode`` at 0, and 43 of its 39,869 compare points
rest on 20,000 random cycles rather than a proof.
