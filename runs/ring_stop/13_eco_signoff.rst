.. ============================================================================
.. 13_eco_signoff.rst  Whole sign-off of the stop's 1.2 GHz ECO
.. ============================================================================

=================================================
Run 13: whole sign-off of the stop's 1.2 GHz ECO
=================================================

The stop's ECO (one round on run ring_stop-12, runs/ring_stop/12_eco.rst) was
signed off whole with ``make signoff-ring_stop_eco SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record``, that is ``signoff run signoff/ring_stop_eco.toml -j 8
--record``, in the clone that holds the clean build of commit 72bbccc (runs
ring_stop-12 and ostracod_arb-10), pulled to commit f6026fc for the
configuration, the pending list and the make rules; the stop's base, its ECO
round and its views there are the files of runs/ring_stop/12_eco.rst (the
base's database has the same SHA-256 in both builds). Its last check ended
after 1,188 seconds. Its figures, written by ``--record`` to
``runs/signoff.csv`` as the rows of ``ring_stop_eco``, are committed with this
record.

The verdict was::

    SIGNOFF PASS ring_stop_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

1 Checks
========

Each check's result line of the run is below::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  grid         7 of 7 items passed, 47 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  frozen       7 of 7 items passed, 157 s
    PASS  parasitics   3 of 3 items passed, 185 s
    PASS  electrical   13 of 13 items passed, 187 s
    PASS  slack        36 of 36 items passed, 195 s
    PASS  corners      11 of 11 items passed, 198 s
    PASS  equiv        6 of 6 items passed, 214 s
    PASS  lvs          7 of 7 items passed, 228 s
    PASS  crossings    2 of 2 items passed, 240 s
    PASS  macros       7 of 7 items passed, 451 s
    PASS  routing      6 of 6 items passed, 680 s
    PASS  coverage     4 of 4 items passed, 779 s
    PASS  bench        15 of 15 items passed, 861 s
    PASS  power        3 of 3 items passed, 893 s
    PASS  exceptions   3 of 3 items passed, 902 s
    PASS  clocks       10 of 10 items passed, 903 s
    PASS  constrained  19 of 19 items passed, 903 s
    PASS  sdc          20 of 20 items passed, 904 s
    PASS  rtl          7 of 7 items passed, 910 s
    PASS  drc          3 of 3 items passed, 944 s
    PASS  gatesim      24 of 24 items passed, 953 s
    PASS  ir           2 of 2 items passed, 1014 s
    PASS  mutants      2 of 2 items passed, 1188 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       29 figures were written to runs/signoff.csv, not compared

2 Figures
=========

Every figure below is sign-off's, from this run.

=========================================  ==============================================
Figure                                     Value
=========================================  ==============================================
Setup, func, SS (833 ps)                   +11.3 ps, ``ring_ccw_out_credit[2]`` to a credit
                                           counter of ``g_ring_output[1]``
Output ports, setup, func, SS              +26.1 ps, ``ring_ccw_out_flit[39]``
Hold, func and shift, FF                   +4.5 ps, ``vault0_rsp_flit[113]`` to
                                           ``g_response[0].u_queue.staged_data[113]``
Hold, func, SS and TT                      +14.0 ps and +8.4 ps
Worst slew, SS (limit 320 ps)              278.1 ps
Frozen against the base's DEF              0 changes in ports, logic, clock tree, pins,
                                           pin order, outline and placement of unchanged
                                           cells
ECO share (goal at most 4%)                0.104% (47 of 45,328 cells)
Period goal                                0.833 ns
Static IR drop, VDD and VSS (limit 2%)     1.101% and 0.999% (estimates on the SRAMs'
                                           typical-only view)
Power, TT, bench workload                  101.1 mW
Mutants, all and control                   26 of 30 (bar 26) and 16 of 20 (bar 14)
Coverage, lines and branches               100% and 100%
=========================================  ==============================================

The ECO raised the stop's power from the base's 98.3 mW (run ring_stop-12s)
to 101.1 mW, because the bench's workload runs clk at 0.834 ns in place of
0.87 ns; the 47 changed cells add little. Hold at FF is the round's +4.5 ps,
under the 5 ps that the round aims at, since some of the hold repair's sizes
had no room (runs/ring_stop/12_eco.rst, section 3).

3 What this run does not cover
==============================

The stop's ECO in its eight placements is judged by flat timing of the ECO'd
top at 833 ps (``make flat-timing-eco``) and by the top's ECO sign-off, whose
``levels`` check needs this PASS on the same GDS and RTL; both are recorded
with the top's ECO (runs/ostracod_arb/12_eco.rst). The run was not made with
``--release``, which compares a run with the recorded figures: this run wrote
them.
