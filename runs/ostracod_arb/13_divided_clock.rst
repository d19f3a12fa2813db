.. ============================================================================
.. 13_divided_clock.rst  The divided clock at FF with two corners loaded and one
.. ============================================================================

====================================================================
Run 13: the divided clock at FF with two corners loaded and with one
====================================================================

The top's hold repair runs in sessions with SS and FF loaded together: the
route stage's repair on extracted wires (``flow/ostracod_arb/route.tcl``) and
the ECO rounds (``flow/ostracod_arb/eco.tcl``). Sign-off times one corner at
a time. With several corners in one session, a divided clock can take the
slow corner's latency up to its divider at the fast corner too; the flow
would then repair hold misses that sign-off does not see, or miss some that
it does. ``cfg_clk`` is ``clk`` divided by 2 (``u_divider``), generated on the
clock buffer behind the divide-by-2 register (constraints/ostracod_arb_func.sdc),
and clocks the AXI4-Lite slave.

Commit 36215b5 adds ``make check-divided-clock-ostracod_arb`` and
``check-divided-clock-ostracod_arb_eco`` (mk/divided_clock.mk). On the
finished top of each revision, ``scripts/divided_clock_hold.tcl`` writes, at
FF, ``cfg_clk``'s source and whole latency and the hold slack of the worst
path of every end that ``cfg_clk`` launches or captures (register data pins
of both clocks and the outputs), once from a session set up as the flow's
timing stages are (SS and FF, the flow's extraction) and once with FF alone.
``scripts/check_divided_clock.tcl`` requires the latencies and every
register-to-register end to agree within 0.05 ps, with the same ends and
launching clocks. Ends from or to ports count from the register that the
SDC's port budgets name (the mean clock arrival), which is chosen over the
session's corners; each clock's input ends must move by one amount and its
output ends by the opposite amount.

1 Run
=====

The checks ran at commit 7ec9b58 on the build of the release run (commit
64a61d7, runs/make_signoff_64a61d7.rst), whose databases were not rebuilt.
Both targets ended with status 0.

=============================  ========================  ========================
Figure at FF                   Base (``ostracod_arb``)   ECO (``ostracod_arb_eco``)
=============================  ========================  ========================
cfg_clk source latency         227.70 / 260.78 ps        229.55 / 262.80 ps
(early / late), both sessions
cfg_clk whole latency          268.52 / 312.15 ps        270.08 / 313.87 ps
Ends compared                  545: 460 register,        545: 460 register,
                               46 input, 39 output       46 input, 39 output
Largest difference at a        0.000 ps                  0.000 ps
register end
Port ends of clk moved by      +1.085 ps                 -0.070 ps
Port ends of cfg_clk moved by  0.000 ps                  0.000 ps
Worst hold of the ends         15.05 ps at               14.96 ps at the same end
(FF alone)                     u_config_slave.
                               rdata[19]/SI
=============================  ========================  ========================

So the divided clock's latency at FF is the same in the flow's two-corner
sessions as with FF alone, to the last digit printed, in both revisions: the
flow's hold repair did not see a late ``cfg_clk``, and repaired no hold miss
that a one-corner session would not show. The release run's sign-off of the
base top (run ostracod_arb-10r) reads the same end worst in the ``cfg_clk``
group at FF:

    Endpoint: u_config_slave.rdata[19]$_DFFE_PP_ ... 0.0150   slack (MET)

that is 15.0 ps against the check's 15.05 ps on the flow's extraction.

The one difference between the sessions is the port budgets' reference
register of ``clk``. Read with ``report_checks -format full_clock_expanded``
at the end ``u_config_slave.ar_open`` (from ``rst_n``), the base's session
with SS and FF takes ``u_egress2.u_output.main_data[58]``'s clock pin, and the
session with FF alone ``u_config_registers.shift_select[11]``'s, whose FF
arrivals differ by 1.08 ps. Every input end of ``clk`` therefore reads
1.085 ps more hold slack at FF in the flow's session than with FF alone. A
pair of sessions on the same base database, run before the check was
written and not kept as a target, listed the worst hold path of every end of
both clocks (18,887 ends) and found 2,447 ends that ``clk``
captures from its input ports 1.1 ps apart, and 20 more, 0.1 to 1.1 ps
apart, whose worst path starts at a register in one session and at an input
port in the other; every other end agreed within 0.05 ps. The
flow's hold margin on extracted wires is 15 ps (tools/top_layout.tcl), and
the base top's sign-off hold is +2.5 ps at FF (run ostracod_arb-10r), so the
1.1 ps did not reach sign-off as a miss. In the ECO the two choices lie
0.070 ps apart.

2 Check of the check
====================

``make test-divided-clock`` ran at the same commit on the base's files. They
pass; three copies fail, each naming what was changed:

    PASS  test-divided-clock latency: latency: cfg_clk source latency at FF 257.70/290.78 ps with SS loaded, 227.70/260.78 ps with FF alone
    PASS  test-divided-clock hold: hold: u_config_slave.araddr_held[0]$_DFFE_PP_/SI (register, clk to cfg_clk): hold -8.219 ps at FF with SS loaded, 21.781 ps with FF alone
    PASS  test-divided-clock cut: cut: build/checks/divided_clock/test/cut.txt has no last line (done)

The first two copies have ``cfg_clk`` 30 ps late at FF in the two-corner
file (``tests/divided_clock/slow_divider.awk``), on the latency lines and on
the hold of the ends that ``clk`` launches into ``cfg_clk``; the third has a
FF file cut before its last line. A missing database fails with a FAIL line
naming it.

3 What was not run
==================

The check reads the finished databases. The sessions in which the flow
repaired hold (the route stage's repair and the ECO rounds) were not run
again; the check sets up its two-corner session as the flow's timing stages
do, on the finished database and the flow's extraction. The stop has no divided clock and was not checked. The check
was not part of the release run; it now joins the own checks of both
revisions and, for the base, CI.
