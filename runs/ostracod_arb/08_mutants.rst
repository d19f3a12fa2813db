.. ============================================================================
.. 08_mutants.rst  Survivors of the top's mutant check
.. ============================================================================

===================================
Survivors of the top's mutant check
===================================

The top's mutant check caught 25 of the 30 mutants drawn over all modules in
the whole sign-off run of run 07 (commit 19479e6), one short of the bar of 26.
The 20 mutants drawn in control logic passed their bar with 17 caught. Each of
the five survivors over all modules was traced against the routes of
doc/interface.rst, section 3. None can be reached at its own stop: all five
sit in one copy of the ring stop, in a channel or an allocator input that no
route of at most three hops uses at that position. The same lines carry
traffic at other stops, so each mutation was also applied to the stop module,
in all eight copies, and run against the top bench. Two of the five survived
that, and two tests were added for them.

1 Survivors
===========

The survivors of run 07's whole run (mutants.csv, draw "all") are below,
with the reach of each at its own position. The allocator input numbers are
those of doc/interface.rst, section 6.2.

=====  ====================================================  ===============================================
No.    Place and change                                      Reach at its own position
=====  ====================================================  ===============================================
0      flow_weight.sv:33, ``u_stop6.u_host_flow_weight``     Source 3 is vault 3, at stop 1. Its responses
       ``seen_any[3]`` stuck at 0 in the count of            return to stop 1 (link 0), 2 (link 1), 4 (link 2)
       ``host_rsp_weight``                                   and 7 (link 3, two steps against three for
                                                             stop 6). No response of vault 3 reaches stop 6.
2      ring_input_buffer.sv:41, ``u_stop1`` clockwise        Stop 1's clockwise input comes from stop 0. Flits
       input, channel 0, entry 2, flit bit 12 inverted       that pass stop 0 clockwise crossed the dateline
                                                             (channel 1), and link 0 sends nothing clockwise
                                                             from stop 0, since stop 1 is nearer to stops 2
                                                             to 4. Channel 0 is never written there.
26     lottery_allocator.sv:117, ``u_stop0``                 Input 3 is counter-clockwise channel 3. The
       counter-clockwise output, pair (3, 5): the            dateline hop is stop 0 to 7, so no flit that
       pointer comparison stuck, input 5 always first        reaches stop 0 counter-clockwise has crossed it.
                                                             Input 3 is never eligible.
29     lottery_allocator.sv:141, ``u_stop3`` vault 1         Input 3 is counter-clockwise request channel 1.
       allocator: round-robin win of input 3 reads           A request crosses stop 0 to 7 only when it enters
       ``eligible[0]`` inverted                              at stop 0 and ends at stop 5 at the latest, so
                                                             stop 3 never sees that channel.
31     lottery_allocator.sv:219, ``u_stop2``                 Input 1 is counter-clockwise channel 1, unused at
       counter-clockwise output, ``credit[1]`` bit 3         stop 2 for the reason of 29. Its flow weight, from
       stuck at 0                                            its own grants, stays 0, so its credit stays 0
                                                             and the bit is 0 in every reachable state.
=====  ====================================================  ===============================================

Routes depend only on the link and the vault (doc/interface.rst, section
7.2), and the dateline and the stop tables are fixed, so none of the cases
the requirements name changes this: a reset of either domain in mid-traffic
drops flits and clears counters but moves no route, a stall only delays
flits on their routes, a new threshold, window, seed or interleave table
only changes which vault a request takes among the sixteen already
counted, and the link field of a response is the request's. In ``func``
mode ``test_mode`` and ``scan_en`` are 0, so the entry clock gates open only
on writes.

The same lines are exercised at other positions:

- 0: vault 3 feeds the host outputs of stops 1, 2, 4 and 7.
- 2: counter-clockwise and clockwise channel 0 entries fill at every stop
  that link requests pass before the dateline, for example link 0 to vault
  4 through stop 1's clockwise output into stop 2.
- 26: channel 3 passes the counter-clockwise outputs of stops 7 and 6, where
  vault 0 and 1 responses to link 2 meet vault 14's (input 5 at stop 7).
- 29: the vault 1 allocators of stops 7, 6 and 5 take link 0's requests to
  vaults 15, 13 and 11 on counter-clockwise channel 1.
- 31: link 0's requests to vaults 10 to 13 pass the counter-clockwise
  outputs of stops 7 and 6 on channel 1.

The three survivors of the control draw, which passed its bar, lie in the
same unused inputs: 92 (stop 0's vault 0 allocator, grant of
counter-clockwise channel 1), 101 (stop 2's clockwise output, starvation of
channel 3, whose flits end at stop 2) and 107 (stop 3's counter-clockwise
channel 1 credit).

2 How the check forms its mutants
=================================

The check reads the top's RTL with every stop in it and flattens it
(``flatten`` in mutants/read_slang.ys of the run). Its mutated.v holds one
module ``ostracod_arb`` of 116,069 lines beside the select module, and each
mutant gates one net of one copy, for example for survivor 26::

    assign _036299_ = _039478_ > 2'h3;
    assign _036300_ = _039478_ <= 3'h5;
    assign _036301_ = _036299_ && _036300_;
    assign _047154_ = _036301_ | _047291_[26];

The stop is hardened once (build/ring_stop/synth.v holds one ``ring_stop``)
and the top's netlist places that module eight times (``u_stop0`` to
``u_stop7`` in build/ostracod_arb/synth.v). A fault in one copy alone is not
a design that the flow can build. The stop's own check (designs/ring_stop.json)
mutates the module and so every copy, with the top bench.

3 Own check
===========

``make mutants-own`` (mk/mutants_own.mk, scripts/mutants_own.sh) builds the
top bench in the simulator, as the sign-off does, on a scratch copy of rtl/
and runs all twelve runs of design.json. The copy drops the RTL's
assertions, because the sign-off mutates the RTL as read without them. The
first case is the unchanged RTL, which must pass every run ("survived"); each
patch in tests/cases/mutants_own/ applies one survivor to the stop module in
every copy, restricted to the same output or buffer by the allocator's
``INDEX`` (ring counter-clockwise output 1, vault 1 allocator 3) or the flow
weight's ``INPUTS`` (6 for the host output), and must make a run fail or hang
("caught"). Any other outcome, or a case that does not build, fails the
target.

The results before and after the tests below are listed here. The first
column comes from two runs on the bench of commit 05c3c68: build/h_mut/own,
which still kept the RTL's assertions (its verdicts for 26 and 29 came from
them, so those two were run again in build/h_mut/own2 without them), and
build/h_mut/own2. The second column is build/h_mut/own_final, on the bench of
commit 8d895dd, which took 11 minutes 48 seconds.

==========================  =================================  =========================================
Case                        Bench of commit 05c3c68            Bench of commit 8d895dd
==========================  =================================  =========================================
none (unchanged RTL)        survived                           survived
m00_host_weight_source3     survived                           caught: starvation
m02_ring_entry2_bit12       caught: all twelve runs            caught: all twelve runs
m26_round_robin_pair_3_5    caught: registers, starvation      caught: registers, starvation
m29_round_robin_eligible0   caught: ten runs, latency among    caught: all runs but vault_streams
                            them
m31_credit1_bit3            survived                           caught: starvation
verdict                     FAIL (exit 1)                      PASS
==========================  =================================  =========================================

The mutations caught without new tests are caught in these ways. Case 2
corrupts request flits on clockwise channel 0 at stops 2 to 4, which every
run's scoreboard sees ("vault 6: request 6 of link 0 is ...87bf18d,
expected ...87be18d"). Case 26 breaks the round-robin order of stop 6's
counter-clockwise output into a cycle, so with inputs 3, 4 and 5 eligible
none wins and traffic stops (test=starvation: "stop 6 counter-clockwise
output at threshold 0: link 3 to vault 11 delivered 0 flits in 150
cycles"). Case 29 delays each fresh request of link 0 on counter-clockwise
channel 1 by a cycle ("link 0 counter-clockwise port 1 requests over 1 hops
took 11 cycles, the first route of that length 10").

The survivors of the later run ostracod_arb-11s (runs/relayout_4807fab.rst,
row ``ostracod_arb:mutants`` of signoff/pending) became cases too, each named
after that run's mutant number with the prefix s. Each is restricted as that
run's mutant was, by the allocator's ``INDEX`` (clockwise output 0,
counter-clockwise output 1, vault 0 allocator 2, host output 4) or, for the
credit, by a parameter that selects counter-clockwise input 1, channel 1.
Survivors 30 and 31 make the same changes as m26 and m29. Survivor 103 (the
entry test of the host response allocator inverted for inputs 1 and 2) also
survives with the change in every copy, so it has no case and stays listed.

``make mutants-own`` with every case, on the bench of commit acba857, passed
in 26 minutes 28 seconds with 4 jobs. It caught the new cases in these runs.

==========================  ===============================================  ================================
Case                        Change in every copy                             Caught by
==========================  ===============================================  ================================
s26_starve_entry_pair_4_6   ``starved_before[4]`` read as 0 for the pair     registers, starvation
                            (4, 6) at the counter-clockwise output
s29_host_lottery_pair_1_5   lottery order of the pair (1, 5) inverted at     workload, starvation, ordering,
                            the host response output                         random seed 3
s92_vault0_starve_clear3    starvation counter of input 3 cleared on the     starvation, fairness
                            inverted grant at the vault 0 allocator
s101_clockwise_starved3     ``starved[3]`` stuck at 0 at the clockwise       starvation
                            output
s107_credit1_stuck0         credit of counter-clockwise channel 1 never      every run but vault_streams
                            returned
==========================  ===============================================  ================================

4 Tests added
=============

Two tests join the allocator rules of ``test=starvation``.

- The second stop of each quadrant answers from both its vaults against
  vault 0 of the first stop, after one response of each has set its host
  response weight to 2. The egress lottery outcomes are traced against the
  LFSR with that weight. Stop 1 is weighted from vaults 2 and 3, so a host
  output that does not count vault 3 gives weight 1 at link 0's egress, and
  its trace fails (201 contested grants match no alignment).
- Link 3's requests to vault 10 leave stop 6 counter-clockwise from its host
  request FIFO alone, while link 0's requests, which passed that output on
  channel 1 a little earlier, earn credit there. Link 0 then sends to vault
  11 and must win as many grants in a row. Vaults 10 and 11 take one flow
  each by the same path from that output, so their ports give its grant
  order. The run shows 47 grants alone and then 49 in a row; with credit bit
  3 stuck, the run stops at 8.

The run ``test=starvation`` now ends at 47 us of simulated time, against 46
us in run 07's whole run, and the twelve runs took 23.4 s together in the
bench run below.

5 Sign-off runs
===============

The runs of the sign-off command on the bench of commit 8d895dd are below.

==========================================================  ====================================================
Command                                                     Result
==========================================================  ====================================================
``--only bench --out build/h_mut/bench``                    PASS, 15 of 15 items, twelve runs 23.4 s together
``--only coverage --out build/h_mut/coverage``              PASS, lines 100% (550 of 550), branches 100% (218
                                                            of 218)
``--only mutants --out build/h_mut/mutants``                OPEN on the pending row, 1,258 s: 25 of 30 over all
                                                            modules (bar 26), 17 of 20 in control logic (bar
                                                            14), the same survivors 0, 2, 26, 29 and 31
==========================================================  ====================================================

6 What was not checked
======================

The own check runs the simulator and the bench as the sign-off does, but it
is not the sign-off's check: it compiles the RTL, not the check's Yosys
netlist, and it takes each survivor's change as written in its patch, which
was traced by hand from mutated.v. The first commit of the two tests
(948a9fe, the egress test alone) was not run by itself; the bench, coverage
and mutant runs above are of commit 8d895dd, which holds both.
