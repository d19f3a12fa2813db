.. ============================================================================
.. 14_view_corners.rst  Clock-to-output of the timing views by corner
.. ============================================================================

=========================================================
Run 14: clock-to-output of the timing views by corner
=========================================================

A level's timing view written in a session with more than one corner loaded
takes the slow corner's clock-to-output into the fast view, which hides hold
misses at the level that reads it. Every view of the project is written in a
session that loads one corner (``flow/ring_stop/views.tcl`` for the stop's
views that the top's layout, ECO and sign-off read, and
``flow/handoff/views.tcl`` for the hand-off views), from constraints without
port drivers. Commit 4426243 adds a check that the views show it:
``scripts/check_view_corners.tcl`` requires, at every output with a
clock-to-output arc, that the delay be shorter at FF than at TT and at TT
than at SS. The delay of an output is taken at the tables' smallest input
slew and load, and is the largest such value over the output's
``rising_edge`` arcs. The hand-off check's ``corners`` item applies it to
every hand-off folder, ``make check-view-corners-ring_stop`` and
``check-view-corners-ring_stop_eco`` to the stop's flow views (in the own
checks of each revision, and the base's in CI).

1 Run
=====

The checks ran at commit 4426243 in the clone that holds the build of the
release run (commit 64a61d7, runs/make_signoff_64a61d7.rst), whose views were
written by that run and were not rebuilt (the commits between change no
build input). Each make target below ended with status 0.

==================================  =======  =====================  ===========================
Views                               Outputs  Closest output         FF / TT / SS (ps)
==================================  =======  =====================  ===========================
Stop, base, flow views              686      ring_cw_out_flit[103]  217.3 / 262.7 / 342.8
Stop, ECO, flow views               686      ring_cw_out_flit[103]  216.7 / 261.8 / 341.1
Stop, base, hand-off                686      ring_cw_out_flit[103]  217.3 / 262.7 / 342.8
Stop, ECO, hand-off                 686      ring_cw_out_flit[103]  216.7 / 261.8 / 341.1
Top, base, hand-off                 2,656    link2_rsp_flit[93]     484.1 / 572.7 / 725.4
Top, ECO, hand-off                  2,656    link2_rsp_flit[93]     488.0 / 575.2 / 725.2
==================================  =======  =====================  ===========================

"Closest" is the output whose FF delay is the largest share of its SS delay
(0.63 and 0.64 at the stop, 0.67 at the top). Every output of every set is
in order. The four hand-off folders passed 15 of 15 items each, as in the
release run.

2 Check of the check
====================

``make test-view-corners`` copies the stop's base flow views and doubles
every value of the FF view's clock-to-output tables
(``tests/view_corners/slow_arcs.awk``), as a session with the slow corner
loaded beside the fast one would write them; the check failed on the copy::

    FAIL  clock_to_output             build/checks/view_corners/test: clock-to-output out of order (not FF < TT < SS) at 686 of 686 outputs, first host_req_ready (FF 397.18, TT 250, SS 340.75)

``make test-handoff`` gained the same case (``slow_fast_view``), which failed
the copy's ``corners`` item and nothing else; its other four cases failed as
before.

3 What was not run
==================

The check was not part of the release run, whose own checks it now joins.
It reads the Liberty text only; the hold that the top's sign-off and flat
timing judge with these views is recorded in runs/make_signoff_64a61d7.rst.
