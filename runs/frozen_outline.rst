.. ============================================================================
.. frozen_outline.rst  Both levels and revisions at the stop's frozen outline
.. ============================================================================

====================================================================
Layout of both levels and revisions at the stop's frozen outline
====================================================================

The layout of runs/relayout_4807fab.rst left the stop one placement step
wider than its frozen outline, and the vault input paths into ``u_stop1``
short of setup at the top in both revisions. This record gives the runs
that moved the stop back to its frozen outline and closed those paths, the
ECO rounds of both levels, the whole sign-offs and the project's own
checks. The RTL is that of commit 4807fab throughout. Every build ran on a
machine whose build folder started empty (``build`` a link to an empty
cache folder), 8 layout threads on 15 cores.

1 Stop
======

Two changes decided the stop's layout:

* Commit 886d3f7 budgets the vault inputs 60% of the period outside the
  stop, where they had 55%, and the vault outputs 55%: the new stop's
  vault input setup arcs had grown by 23 to 49 ps (``vault0_rsp_valid``
  28.3 to 49.0 ps rising and 23.0 to 68.8 ps falling in the SS view), and
  the top missed setup on them.
* Commit aff06b9 keeps the frozen outline, 178.848 x 86.400 um (15,452.47
  um2, 61.9% at the floorplan), and places every output whose pin lies
  over the SRAM row, with its register and the inverter or buffer between,
  under its pin at the row's south edge, so that its route runs straight
  up on M5. At this outline run ring_stop-13f had routed two such outputs
  80 and 117 um.

==============  ==========================================  =================================
Run             Change                                      Result
==============  ==========================================  =================================
ring_stop-14a   the rule's outline (179.280 um) with the    setup -8.0 ps at 833 ps (TNS
                60% vault budget                            -59.6 ps), hold +5.1 ps; not kept
ring_stop-14    commits 886d3f7 and aff06b9                 117 cells moved under their pins,
                                                            0 router markers, setup -3.6 ps
                                                            at 833 ps, hold +4.7 ps; kept
ring_stop-15    ring_stop-14 built again from an empty      the same figures as ring_stop-14
                build on another machine (commit 210a7b9)
==============  ==========================================  =================================

Run ring_stop-15 has 37,551 synthesized and 45,884 placed cells, 8,185.5
um2 of cells (68.4% of the core), setup -3.6 ps at 833 ps at SS in the
flow (``ring_cw_out_flit[77]``, register to output) and hold +4.7 ps at FF.
The routes of the outputs over the first SRAM (``ring_cw_out_flit[104]``
to ``[107]``) are 34.9 to 35.7 um long, where run 13f had 68.5 and 116.7
um.

2 Stop ECO
==========

The stop's ECO rounds at 833 ps start from the routed ring_stop-15 and
read sign-off's extraction of their start.

* Run ring_stop-eco14, one round as before: 37 buffers added and 31 cells
  resized (0.15%), 134 nets routed again, setup -1.2 ps at 833 ps on
  sign-off's extraction (2 ends, ring outputs), hold +4.4 ps. A second
  round (commit 210a7b9 makes two the default) sized 3 more cells and
  read -1.7 ps at the same two ends: register (SDFHx4), inverter (INVx8)
  and port buffer (BUFx6f), each at the largest size that fits in place,
  the register clocked 49 ps after the mean of the stop's registers.
* A trial that gave each failing register's scan load a buffer of its own
  (21 buffers) changed nothing: the scan load lies beside the register,
  and the register's load is its inverter, 19 um away. Not kept.
* Taking out the port buffer before all five outputs that missed at all
  left five shorts over the SRAMs that the router did not clear. Not kept.
* Run ring_stop-eco15 (commit 7c0cf2c): where a ring output still misses
  by more than 1 ps, its port buffer is taken out and the inverter drives
  the port's net. Round 1 took out two (``output5128`` before
  ``ring_cw_out_flit[77]`` and ``output4938`` before
  ``ring_ccw_out_flit[35]``), both named under [frozen] except in
  signoff/ring_stop_eco.toml; round 2 sized and added 10 more cells. In
  all, 39 cells resized, 39 added and 2 taken out (0.17% of 45,884), 0
  router markers, no start cell moved. On sign-off's extraction the
  flow's timer reads setup +1.9 ps at 833 ps and hold +4.7 ps; sign-off's
  frozen and slack checks alone passed (setup +5.5 ps, hold +4.6 ps).

3 Top
=====

* Run ostracod_arb-12a (the top's flow unchanged, on ring_stop-14): 43,364
  cells, setup -30.2 ps at 833 ps and -8.3 ps at 869.5 ps, hold +15.0 ps.
  Every end that missed was a vault input into ``u_stop1``, and each path
  carried three to seven hold buffers (68 to 124 ps at SS), put there by
  the hold repair that the layout tool's setup repair runs at global
  route (tools/log_excerpts.rst, section 4). On the routed top those ends
  have +90 ps of hold at FF without the buffers. At global route the
  estimate read ``u_stop1``'s clock pin at 420.7 ps at SS and 316.5 ps at
  FF, against 257.7 and 167.0 ps on the extracted routes, so that the same
  ends read -19 to -44 ps of hold at FF.
* Run ostracod_arb-12, with the setup repair's option to repair only ends
  that miss hold: the tool accepts it with no effect, and the run gave the
  same figures. A trial with a hold target of -1000 ps (not committed) gave
  the same 508 and 1,537 hold buffers at global route.
* Run ostracod_arb-13 (commit 2ff6bbb): after detailed routing, on the
  extracted routes, hold buffers on paths with less than 10 ps of setup
  slack at SS are taken out while their end keeps 25 ps of hold at FF, and
  their nets are routed again before the repair on extracted routes. It
  took out 101 buffers. The result: 43,256 cells, setup -0.0 ps at 833 ps
  and at 869.5 ps (the lockup latches), hold +15.0 ps at FF, 0 router
  markers beside the 224 notch pin markers listed in signoff/pending.

4 Top ECO
=========

Run ostracod_arb-eco13: two rounds at 833 ps on ostracod_arb-13 with the
ECO'd stop's views (ring_stop-eco15), each on sign-off's extraction of its
start, which read -0.0 ps. Round 1 swapped 2 cells to SLVT, added 10
buffers and took out one base hold buffer, ``hold71489`` (the first of
three in a chain from a bus repeater to a ``vault0_rsp_flit`` input of
``u_stop1``), named under [frozen] except in signoff/ostracod_arb_eco.toml;
30 nets were routed again with no router marker beside the 224 notch pin
markers. Round 2 changed nothing. In all 13 cells (0.03% of 43,256). Timed
on sign-off's extraction, one corner a session, the result reads setup
-0.0 ps at SS (the lockup latches, 0 ends missing) and hold +5.3 ps at FF
(+4.8 ps in the shift mode). Sign-off's frozen and slack checks alone,
beside the stop's ECO sign-off, passed every slack item; the slack row
then failed only as the pending row that no miss matched, and the row was
taken out before the whole run.

5 Sign-offs
===========

Each whole sign-off ran alone, with ``--record`` (``make signoff-NAME
SIGNOFF_FLAGS=--record``), on the builds above, with signoff 1.6d. The
stops' ran with 6 and 8 jobs, the tops' with 6 and 8, beside the builds and
own checks. The base stop's and the base top's ran with the bench before
commit bc53825, the ECO stop's and the ECO top's with its two new tests.

The base stop (run ring_stop-15s, 06:26 to 07:06) ended::

    PASS  mutants      2 of 2 items passed, 2118 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ring_stop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its report gives setup +18.3 ps at 869.5 ps at SS, hold +2.6 ps at FF,
98.8 mW, IR drop 1.07%, die area 15,452.47 um2 (goal at most 15,452.5),
coverage 100% of lines and branches, mutants 26 of 30 (16 of 20 in control
logic), 37,551 synthesized and 45,884 placed cells.

The base top (run ostracod_arb-13s, 07:27 to 09:17) ended::

    OPEN  mutants      1 of 2 items passed, 2251 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    FAIL  slack        36 of 37 items passed, 2473 s
            fail pending/*: nothing fails under the pending row ostracod_arb:slack: remove the row
    OPEN  ir           1 of 2 items passed, 5855 s
            fail drop/VDD: 2.1704 % (at most 1), 15.2 mV at u_stop0 (100.656, 56.55)
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row ostracod_arb:levels: remove the row
    SIGNOFF FAIL ostracod_arb (not signed off): 25 passed; failed: slack, levels; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

with lock, size, structure, design, equiv, rtl, bench, coverage, placement,
gatesim, lvs, parasitics, electrical, corners, crossings, drc, exceptions,
clocks, constrained, sdc, power, grid, macros, routing and goals passed.
Every slack item passed (setup 0.0 ps at SS, the lockup latches; hold
+6.6 ps at FF), and the stop's level passed; the two failures are the
pending rows of the layout before, which sign-off reads when the run
starts. The rows were taken out while the run went on; the whole run was
not made again. 825.4 mW. The mutant survivors are those of run
ostracod_arb-11s (0, 2, 26, 29, 30, 31 and control 92, 101, 103, 107).

The ECO'd stop (run ring_stop-eco15s, 09:19 to 09:51) ended::

    PASS  frozen       8 of 8 items passed, 179 s
            note: placement: frozen.except allows 2 changes
    PASS  mutants      2 of 2 items passed, 1621 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ring_stop_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its report gives setup +5.5 ps at 833 ps at SS, hold +4.6 ps at FF, 39
cells added, 39 resized, 2 removed and none moved (ECO share 0.17%
against 4%), 101.6 mW, IR drop 1.10%, mutants 26 of 30.

The ECO'd top (run ostracod_arb-eco13s, 09:56 to 11:35) ended::

    OPEN  mutants      1 of 2 items passed
    OPEN  ir           1 of 2 items passed, 5513 s
            fail drop/VDD: 2.2329 % (at most 1), 15.6 mV at u_stop0 (100.656, 56.55)
    PASS  routing      6 of 6 items passed, 5926 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN ostracod_arb_eco (not signed off): 28 passed; open: mutants, ir; not applicable: antenna, rebuilt, faults, record

with frozen, slack (setup 0.0 ps at 833 ps at SS, the lockup latches; hold
+5.1 ps at FF), DRC, LVS and every other check passed; ECO share 0.03%,
849.6 mW, mutants 24 of 30 as in the base.

6 Own checks
============

``make -k own-checks`` (09:24 to 10:20) and ``make -k own-checks-eco``
(10:25 to 10:34) ran beside the sign-offs (build/checks/own_checks_base.log
and own_checks_eco.log); both exited 0, with no FAIL line.

* Equivalence: both final base netlists with the RTL, and both ECO
  netlists with the bases' netlists (register by register) and with the
  RTL, each EQUIVALENT, exit 0.
* Supply wires of the ECO against the base's: 40,352 shapes at the stop and
  215,031 at the top, 0 missing and 0 added.
* Flat timing at 869.5 ps: setup -0.0 ps at SS (the lockup latches; top to
  stop +30.5 ps), hold +5.1 ps at FF, PASS; the base stop alone at 833 ps
  reads -4.8 ps, as the check expects. The ECO'd top with the ECO'd stop in
  all eight places at 833 ps (``flat-timing-eco``): setup -0.0 ps at SS
  (top to stop +5.2 ps), hold +4.0 ps at FF, PASS; its pending row was
  taken out.
* Floorplan (stop start utilization 62.27%, channels 11.952 to 12.000 um,
  ring pin pairs all facing), layout targets (SLVT 11.7% at the stop and
  12.2% at the top, port skew within the bound), scan flush (4 and 16
  chains), the four-state reset check, cell kinds, the stop feed (at most
  0.0246% a rail a stop), the views' corner order and the divided clock at
  FF in both revisions: PASS.
* Flow gates: the stop's 32 items passed; the top's 32 with the listed
  notch pin markers.
* Hand-off views of both levels and revisions: 15 items each, passed.
* ``make mutants-own``: none survived on the unchanged RTL, and all ten
  patches were caught, among them s26, s29, s92, s101 and s107, the
  survivors of the top's mutant check applied to the stop module in every
  copy (commit 57506ee). Survivor 103 has no case: applied in every copy
  it survives, since no stop's host response output is reached on both of
  its inputs.

7 Verdict
=========

=====================  ==============================================================
Configuration          Verdict
=====================  ==============================================================
``ring_stop``          SIGNOFF PASS, 28 passed (ring_stop-15s, and again ring_stop-15rs)
``ring_stop_eco``      SIGNOFF PASS, 29 passed (ring_stop-eco15s)
``ostracod_arb``       SIGNOFF OPEN, 27 passed; open: mutants, ir (tool rows)
                       (ostracod_arb-13rs, section 8); the first run,
                       ostracod_arb-13s, failed on stale pending rows
``ostracod_arb_eco``   SIGNOFF OPEN, 28 passed; open: mutants, ir (tool rows)
                       (ostracod_arb-eco13s)
=====================  ==============================================================

8 The base sign-offs again
==========================

The base top's whole sign-off was run again with the pending list of commit
dd82a55 (the stale slack and levels rows gone), and the base stop's, whose
bench is the top's bench, with the bench of commit acba857, so that all four
configurations are judged with the same bench. Both ran with ``--record`` on
the builds of section 1 to 4 in the same build folder, from a fresh checkout
at commits 480313f (the top's run) and 4fba29b (the stop's run), whose
layout inputs are those of commit 7c0cf2c; signoff 1.6d.

On the fresh checkout ``make ring_stop`` and ``make ostracod_arb`` ran
nothing but the top's two final timing reports. The ECO stages ran again,
because sign-off's extraction of the base is a prerequisite by date and its
SPEF carries the time of the extraction (commit 4fba29b now hashes a SPEF
without that line); both levels' rounds ran twice more and gave the same
databases and GDS, byte for byte (sha256 of the ECO'd stop's GDS 4853049b...,
of the ECO'd top's GDS 933451b6..., as in the inputs of runs ring_stop-eco15s
and ostracod_arb-eco13s), so those two sign-offs stand for these builds.

The base top (run ostracod_arb-13rs, 15:38 to 17:22, 6 jobs, beside the ECO
stages) ended::

    OPEN  mutants      1 of 2 items passed, 2783 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    PASS  slack        36 of 36 items passed, 2784 s
    OPEN  ir           1 of 2 items passed, 5976 s
            fail drop/VDD: 2.1704 % (at most 1), 15.2 mV at u_stop0 (100.656, 56.55)
    PASS  routing      6 of 6 items passed, 6273 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN ostracod_arb (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

with lock, size, structure, design, equiv, bench, rtl, coverage, placement,
crossings, gatesim, lvs, grid, macros, parasitics, electrical, corners,
power, drc, exceptions, clocks, constrained and sdc passed. Setup 0.0 ps at
869.5 ps at SS (the lockup latches), hold +6.6 ps at FF, 825.4 mW, 42,940
timed endpoints; the figures written to runs/signoff.csv equal those of run
ostracod_arb-13s. The two tool rows were so tried again: the IR figure is
unchanged. The mutant check drew other control mutants than in run
ostracod_arb-13s (survivors 0, 2, 26, 29, 30, 31 and control 92, 102, 104,
108; 24 of 30 and 16 of 20 again). Survivor 102 is the change of own case
s101 at stop 2, and 108 that of own case s107 at stop 3; both are caught in
every copy. Survivor 104, the condition of the starved-entry order inverted
in stop 2's host response allocator, is reached there: as own case s104,
applied to the host response allocator of every copy, it passed all twelve
bench runs (``scripts/mutants_own.sh`` on that case alone, 2 min 25 s).
Commit 669bc4a adds a starvation-run test in which three inputs of each
link's first stop become eligible together at threshold 0 and must then be
served in turn; it passes on the unchanged RTL and catches case s104 at
stops 0, 4 and 6. At stop 2 its lottery grants the filling vault first, and
the mutant's order is then one that rule 2 also gives, so the test does not
catch survivor 104 in the copy that the check mutated; the whole sign-offs
above ran with the bench before that commit.

The ECO top's two tool rows were tried again alone (``signoff run
signoff/ostracod_arb_eco.toml --only ir,mutants -j 6``, 17:23 to 17:52,
beside the stop's run): SIGNOFF PARTIAL, open mutants (24 of 30; control
survivors 92, 101, 103, 107, as in run ostracod_arb-eco13s) and ir (2.2329%,
15.6 mV at u_stop0).

The base stop (run ring_stop-15rs, 17:23 to 17:52, 8 jobs) ended::

    PASS  ir           2 of 2 items passed, 1484 s
    PASS  mutants      2 of 2 items passed, 1749 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ring_stop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +18.3 ps at 869.5 ps at SS, hold +2.6 ps at FF, 98.8 mW, IR drop
1.07%, mutants 26 of 30; the recorded figures equal those of run
ring_stop-15s.

With the bench of commit 669bc4a, on the same build:

* ``signoff run signoff/ostracod_arb.toml --only bench,gatesim -j 6``
  (18:56 to 19:04): bench 15 of 15 and gatesim 24 of 24 items passed,
  SIGNOFF PARTIAL.
* ``scripts/mutants_own.sh`` with every case (``make mutants-own``'s list,
  18:56 to 19:28): none survived on the unchanged RTL and all eleven
  patches were caught, s104 among them (starvation run), PASS.
* ``signoff run signoff/ostracod_arb.toml --only mutants -j 6`` (19:19 to
  19:38): 24 of 30 (16 of 20 in control logic), open; the check drew the
  control mutants of run ostracod_arb-eco13s again (survivors 0, 2, 26, 29,
  30, 31 and control 92, 101, 103, 107), so survivor 104 was not among them.

The whole sign-offs were not run again with this bench.
