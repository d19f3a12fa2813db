.. ============================================================================
.. 07_whole_signoff.rst  Whole sign-off run of the routed top
.. ============================================================================

=========================================
Run 07: whole sign-off of the rebuilt top
=========================================

The sign-off command was run whole on the routed top of run ostracod_arb-07
(``signoff run signoff/ostracod_arb.toml -j 10 --record``) at commit 19479e6,
with the stop's views and GDS of run ring_stop-08. It took 111 minutes 51
seconds. It read the stop through the top's copy of its abstract, the view
that the top's layout read (``build/ostracod_arb/stop_abstract/ring_stop.lef``).
Slack passed in both modes at every corner, with 0.0 ps of setup (the scan
lockup latches borrow) and 3.2 ps of hold, and the figures went to
``runs/signoff.csv``.

The verdict was::

    SIGNOFF FAIL ostracod_arb (not signed off): 24 passed; failed: electrical; open: mutants, power, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

1 Checks
========

Each check's result line of the run is below::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  design       14 of 14 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 215 s
    PASS  rtl          6 of 6 items passed, 327 s
    PASS  bench        15 of 15 items passed, 506 s
    PASS  coverage     4 of 4 items passed, 534 s
    PASS  gatesim      24 of 24 items passed, 559 s
    PASS  crossings    2 of 2 items passed, 1046 s
    OPEN  mutants      1 of 2 items passed, 1137 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 2106 s
    OPEN  power        0 of 1 items passed, 2489 s
    OPEN  ir           0 of 1 items passed, 2489 s
    PASS  lvs          7 of 7 items passed, 2688 s
    PASS  parasitics   3 of 3 items passed, 3028 s
    FAIL  electrical   7 of 13 items passed, 3028 s
    PASS  slack        36 of 36 items passed, 3029 s
    PASS  corners      11 of 11 items passed, 3029 s
    PASS  drc          3 of 3 items passed, 3052 s
    PASS  grid         7 of 7 items passed, 3207 s
    PASS  exceptions   3 of 3 items passed, 6114 s
    PASS  clocks       13 of 13 items passed, 6115 s
    PASS  constrained  19 of 19 items passed, 6116 s
    PASS  sdc          20 of 20 items passed, 6122 s
    PASS  macros       7 of 7 items passed, 6127 s
    PASS  routing      6 of 6 items passed, 6688 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       27 figures were written to runs/signoff.csv, not compared

2 Failed and open items
=======================

The items that failed or stayed open, as the run printed them (cut at 150
characters)::

    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see build/signoff/ostracod_arb/mutants/mutants.csv
    error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero [open: limit: the locked top limits give the SRAM
    error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero [open: limit: as for power, the check stops on po
    fail slew/func/SS: 2 pins over; worst bus_repeater52723/A 0.3924 ns (at most 0.32), bus_repeater53296/A 0.3253 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst bus_repeater52723/A 0.3561 ns (at most 0.32)
    fail slew/func/FF: 1 pins over; worst bus_repeater52723/A 0.3378 ns (at most 0.32)
    fail slew/shift/SS: 2 pins over; worst bus_repeater52723/A 0.3924 ns (at most 0.32), bus_repeater53296/A 0.3253 ns (at most 0.32)
    fail slew/shift/TT: 1 pins over; worst bus_repeater52723/A 0.3561 ns (at most 0.32)
    fail slew/shift/FF: 1 pins over; worst bus_repeater52723/A 0.3378 ns (at most 0.32)
    fail ring_stop: build/signoff/ring_stop/report.json says OPEN [open: the stop's whole run is not PASS while its open items stand (ring_stop rows here)

3 Causes
========

The electrical check failed on two pins at the slow corner. Both are inputs of
the top's bus repeaters at the end of long legs. ``bus_repeater52723/A``, at
392.4 ps, ends the 219 um leg from ``u_stop7``'s ``host_rsp_flit[54]`` north
over E1 and E2 to the strip under the notch, which the stop's own output
drives. ``bus_repeater53296/A``, at 325.3 ps, ends the 198 um leg from the port
buffer of ``vault2_rsp_flit[73]``. The flow's extraction reads both under the
320 ps limit, and its repair on extracted routes left them. The first whole
run, on run 05b, had no such pin; the obstructions that run 07 keeps past the
stops' edges moved these legs. The fix planned is the one that run 05 made for
the link legs over W0: a BUFx12f at both ends of each such leg, kept as laid.
It is listed in ``signoff/pending`` until a run shows it.

Mutants (25 of 30), power and IR drop (a locked limit names the SRAM as a
macro of the top's layout, while the SRAMs sit inside the stops) and levels
(the stop's last whole run was OPEN when this run read it) are listed in
``signoff/pending``. The DRC deck ran on 533 of the die's 2,665 windows, drawn
by its default seed, and passed there; the first whole run's markers at the
stop's edge lie in those windows.
