.. ============================================================================
.. relayout_4807fab.rst  Both levels and revisions laid out with the mended allocator
.. ============================================================================

==========================================================================
Layout of both levels and revisions with the allocator of commit 4807fab
==========================================================================

Commit 4807fab changes rule 2 of the allocator (interface specification,
section 6.3): two starved inputs now go in the order in which their
counters passed the threshold, where they went by the round-robin pointer
alone. That order bounds the wait of every eligible input as the section
states. The change alters function after the earlier RTL freeze, so both
levels and both revisions were laid out again from it, on a machine whose
build folder started empty (``build`` a link to an empty cache folder), on
8 layout threads of 15 cores. This record gives the runs that decided the
layout, the ECO rounds, the four whole sign-offs and the project's own
checks.

1 Function
==========

* The twelve bench runs passed with the mended allocator before the bench
  changed (sign-off's bench check, 132 s), with the same workload, latency
  and share figures as the recorded run.
* The bench's ``blocked_head`` run now ends with backlogged response flows
  behind crowded request channels at thresholds 0 and 1 (commit 3024419).
  With the allocator before commit 4807fab the run fails in the simulator:
  vault 7 delivers none of 5,000 responses at link 2 in the last 10,000
  cycles at either threshold, where section 6.3 gives at least 713 and 624.
  With the mended allocator vaults 6 and 7 deliver 1,667 each and vaults 4
  and 5 about 833, in the simulator and in sign-off's runs.
* The allocator model (model/README.rst) checks the bound at five inputs
  over two output channels and finds it exceeded with the former rule.

2 Stop
======

The mended allocator adds 226 cells to the stop (37,614 synthesized), all in
the four allocators at the east end. The floorplan sizes the stop from its
cells at 62% utilization, which now gives 179.280 x 86.400 um, one placement
step wider than the frozen 178.848 um. The runs below decided the layout.

==============  ==============================================  =======  ====================================
Run             Outline and placement                           Markers  Result
==============  ==============================================  =======  ====================================
ring_stop-13a   rule's outline; placement as at commit 87a6b99  645      stopped: markers at the SRAM row's
                                                                         southwest corner and over the first
                                                                         SRAM
ring_stop-13b   13a, SRAM edge band one band height further     1,114    stopped: the same corner
                west
ring_stop-13c   13b and a band up the row's west face           0        sign-off hold -7.0 ps at FF on
                                                                         ``ring_ccw_in_flit[46]`` (one end)
ring_stop-13d   13a and the band up the row's west face         0        vault output registers up to 57 um
                                                                         from their pins; the top built on
                                                                         it read -11.1 ps at 869.5 ps
ring_stop-13e   13d, each vault output register at its pin      0        whole sign-off: every check passed
                                                                         but the die-area goal
ring_stop-13f   13e at the frozen outline                       0        two ring output routes 116.7 and
                                                                         80.3 um long, -48.2 ps at 833 ps
ring_stop-13g   13f, those port routes made again alone         1        two still round; stopped
ring_stop-13    the flow of 13e built again                     0        kept
==============  ==============================================  =======  ====================================

In run 13a the cells at the corner (the response queues' output stages and
the clockwise output register) stood at 39 to 57% density in 4 x 2 um bins,
where the layout of the RTL before the change, built on this machine with
the same flow and outline, holds 17 to 36% and routes with no marker. The
band up the west face (4.32 um wide, at the edge density of 45%, from the
row's south edge to the top) cleared the corner. Run 13d met the stop's own
budgets, but its vault request output registers lay up to 57 um east of
their pins: ``vault1_req_flit`` read 514.7 ps from clock to output in the SS
view, against 350.9 ps before, and the top built on it (ostracod_arb-11a)
read -11.1 ps at 869.5 ps on ``u_stop1`` to ``vault3_req_flit[86]``. From
run 13e each register that drives a vault output goes, with its inverter,
to its pin after global placement (518 cells), and ``vault1_req_flit``
reads 321.1 ps. At the frozen width (13f) the pins of
``ring_cw_out_flit[106]`` and ``[105]``, which lie over the first SRAM,
were reached by routes of 116.7 and 80.3 um, against 4.0 and 13.3 um in the
layout of the RTL before the change, with the same pins, SRAMs and output
buffer places.

Run ring_stop-13 (commit 079600f) is the flow of 13e built again, with the
same figures: 46,326 placed cells, no router marker, flow setup -5.6 ps at
833 ps and hold +3.6 ps at FF; sign-off's slack check at 869.5 ps reads
setup +20.1 ps and hold +1.4 ps. Its outline, 15,489.8 um2, is listed in
signoff/pending against the die-area goal of 15,452.5 um2.

The stop's ECO round 1 at 833 ps on run 13 (run ring_stop-eco13, the same
scripts as for release 1.0) starts from -2.9 ps on sign-off's extraction,
adds 54 hold buffers (0.12% of 46,326 cells, against 4%), routes 108 nets
again with no marker and moves no start cell. Sign-off's slack check reads
setup +7.3 ps at 833 ps and hold +2.9 ps.

3 Top
=====

Run ostracod_arb-11 (on ring_stop-13) is the top's flow unchanged: 23,242
synthesized and 42,161 placed cells, no router marker apart from the 224
notch pin markers listed in signoff/pending, flow setup 0.0 ps at 869.5 ps
(the lockup latches) and -21.7 ps at 833 ps (``vault2_rsp_valid`` into
``u_stop1``), hold +15.0 ps at FF. Its outline is the frozen one, 404.028 x
646.380 um with the notch, and the wider stops narrow the channels (section
5).

Its two ECO rounds at 833 ps with the ECO'd stop's views (run
ostracod_arb-eco11) start from -27.3 ps on sign-off's extraction. Round 1
sizes 3 cells, swaps 7 to SLVT (5 of them held bus repeaters) and adds 1
buffer, and round 2 sizes 1 and swaps 2: 14 cells in all (0.03% of 42,161),
32 nets routed again, no router marker apart from the 224 notch pin
markers, and no base hold buffer taken out. Timed on sign-off's extraction,
one corner a session, the result reads setup -10.5 ps at SS and hold +5.6
ps at FF in both modes. The end that misses is ``vault2_rsp_valid`` into
``u_stop1``'s ``vault0_rsp_valid``: the top's part is the port buffer and
two bus repeaters, all BUFx12f, 124 ps from port to pin, and the ECO'd
stop's setup arc at that pin reads 67.6 ps at SS, where the layout of the
RTL before the allocator change read 23.5 ps. The vault inputs' setup arcs of the
new stop read 23 to 49 ps more than before (``vault0_req_ready`` 34.9 ps
against -12.8 ps); why was not traced. The ECO changes the top only, so no further round can win this back; the miss
is listed in signoff/pending, and the whole sign-off of the ECO top was not
run at this layout.

4 Sign-offs
===========

Each whole sign-off ran alone, with ``--record`` (``make signoff-NAME
SIGNOFF_FLAGS=--record``), on the build of commit 079600f, with the bench of
commit 3024419. The stop's ran with 6 jobs beside the top's builds, the
tops' with 8 jobs beside the project's own checks.

The base stop (run ring_stop-13s, 1,960 s) ended::

    PASS  mutants      2 of 2 items passed, 1954 s
    OPEN  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 15490 (at most 15452) [open: ...]
    SIGNOFF OPEN ring_stop (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its report gives setup +20.1 ps at 869.5 ps at SS, hold +1.4 ps at FF,
98.7 mW, IR drop 1.05%, coverage 100% of lines and branches, mutants 26 of
30 (16 of 20 in control logic), 37,606 synthesized and 46,326 placed cells.

The ECO'd stop (run ring_stop-eco13s, about 2,240 s) ended::

    PASS  frozen       7 of 7 items passed, 168 s
    PASS  mutants      2 of 2 items passed, 2225 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN ring_stop_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Its report gives setup +7.3 ps at 833 ps at SS, hold +2.9 ps at FF, 54
cells added and none moved (0.117% against 4%), 101.6 mW, IR drop 1.08%,
mutants 26 of 30.

The base top (run ostracod_arb-11s, ``signoff run signoff/ostracod_arb.toml
-j 8 --record``) ran from 02:50 to 04:43 (6,774 s), 824.0 mW. Among its result lines were::

    OPEN  mutants      1 of 2 items passed, 2308 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    FAIL  slack        35 of 36 items passed, 2859 s
            fail setup/func/SS: -0.005204 ns (at least 0), vault2_rsp_valid to u_stop1/vault0_rsp_valid; 1 of 18814 endpoints miss
    PASS  drc          3 of 3 items passed, 3660 s
    PASS  power        3 of 3 items passed, 4599 s
    OPEN  ir           1 of 2 items passed, 6564 s
            fail drop/VDD: 2.2233 % (at most 1), 15.6 mV at u_stop0 (100.44, 56.55)
    PASS  routing      6 of 6 items passed, 6774 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL ostracod_arb (not signed off): 25 passed; failed: slack; open: mutants, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

with lock, size, structure, design, equiv, bench, rtl, coverage, gatesim,
crossings, placement, lvs, grid, parasitics, electrical, corners,
exceptions, clocks, constrained, sdc and macros passed as well. The setup
miss is the vault input path of section 3: the flow's own timing read 0.0
ps there at 869.5 ps, sign-off's extraction 5.2 ps less. The row for it
(``ostracod_arb:slack``) was added to signoff/pending while the run went
on. The mutant check drew survivors 0 and 2 (the stop positions that no
route reaches, as before), 26 and 29 and control 101 and 103 (the mended
allocator's order of starved inputs, in stops 2 and 3), 30 (the pointer
comparison at stop 0's counter-clockwise output), 31 and control 92 and
107; the row ``ostracod_arb:mutants`` gives each.

The ECO top's whole sign-off was not run: its ECO rounds leave -10.5 ps at
833 ps on the same path, listed as ``ostracod_arb_eco:slack``.

5 Own checks
============

``make -k own-checks`` and ``make -k own-checks-eco`` ran from 02:50 to
03:10, beside the base top's sign-off (build/checks/own_checks.log).

* Equivalence: both final base netlists with the RTL, and both ECO
  netlists with the bases' netlists (register by register) and with the
  RTL, each EQUIVALENT, exit 0.
* Supply wires of the ECO against the base's: 40,352 shapes at the stop and
  213,087 at the top, 0 missing and 0 added.
* Flat timing at 869.5 ps: setup -0.0 ps at SS (the lockup latches; top to
  stop +2.0 ps, inside the stops +52.7 ps) and hold +5.0 ps at FF, PASS; the
  base at 833 ps reads -19.9 ps, as the check expects. At 833 ps with the
  ECO'd stop in all eight places (``flat-timing-eco``) it reads -9.7 ps at
  SS over 3 ends and fails, listed as ``checks/flat-timing-eco``; hold
  there is +4.8 ps at FF.
* Floorplan (stop start utilization 62.11%, channels 11.952 to 12.000 um,
  ring pin pairs all facing), layout targets (SLVT 11.8% at the stop and
  5.5% at the top, port skew within the bound), scan flush (4 and 16
  chains), the four-state reset check, cell kinds, the stop feed (at most
  0.0246% a rail a stop), the views' corner order and the divided clock at
  FF: PASS.
* Flow gates: the stop's 32 items passed; the top's 32 with the listed
  notch pin markers.
* Hand-off views of both levels and revisions: 15 items each, passed.
* ``make mutants-own`` first failed to run three cases, since their patches
  applied with an offset and left ``.orig`` copies whose assertions the
  check counted; the patches were made again against the mended allocator
  with the same changed lines (commit b7c9e50). Run again (857 s): m00,
  m02, m29 and m31 caught, m26 survived. m26 orders inputs 3 and 5 of the
  counter-clockwise output 5 before 3 in the pointer comparison, and the
  bench caught it through rule 2's former round-robin order of starved
  inputs. The bench then gained rule 3 contests between those two inputs
  at stop 7 (commit c330a7a), and the check, run again at 04:01 on every
  run, passed: none survived, every case caught (m26 by
  ``test=starvation``). The whole sign-offs above ran with the bench
  before that addition.

6 Verdict
=========

=====================  ==============================================================
Configuration          Verdict
=====================  ==============================================================
``ring_stop``          SIGNOFF OPEN, 27 passed; open: goals (die area, listed)
``ring_stop_eco``      SIGNOFF OPEN, 28 passed; open: goals (die area, listed)
``ostracod_arb``       SIGNOFF FAIL, 25 passed; failed: slack (listed after the run began); open: mutants, ir, levels
``ostracod_arb_eco``   not run; ECO rounds at -10.5 ps at 833 ps (listed)
=====================  ==============================================================

No configuration is signed off. The allocator change, its bench case and
its model check landed; the layout misses, each listed in signoff/pending,
are the stop's outline (one placement step over the frozen one), the vault
input paths into ``u_stop1`` at both periods, which the new stop's larger
vault input arcs cause, and the top's mutant score.
