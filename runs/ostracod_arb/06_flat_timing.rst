.. ============================================================================
.. 06_flat_timing.rst  Flat timing of the top and its eight stops
.. ============================================================================

=====================================
Run 06: flat timing across the levels
=====================================

The routed top (``build/ostracod_arb/final.v`` and ``final.spef``, rebuilt at
833 ps) was timed with its eight stops read flat from the routed stop
(``build/ring_stop/final.v`` and ``final.spef``). Each ``u_stopN`` is a
module of its own, and each reads the stop's extraction under its own path.
``make flat-timing`` runs ``scripts/flat_timing.tcl`` once for each mode and
corner, with one corner loaded in a session, clocks propagated and the
project's SDCs as they stand. The functional mode ran at the base period of
869.5 ps and at the flow's 833 ps. Shift mode runs at its own 10 ns. The stop
was also timed alone in the same way, so that the two can be compared.

The functional mode misses setup at SS, by 4.6 ps at 869.5 ps and by 22.8 ps
at 833 ps. Every miss is a link output port, where the top timed alone has
43.6 ps to spare. The cause is the reference of the port budgets (section 3).
No path into, out of, between or inside the stops misses.

1 Figures by mode and corner
============================

The figures of the nine flat sessions are below, in ps. A violating endpoint
is one with negative slack. No session found an unconstrained endpoint, and
every loaded net was annotated.

=====  ======  ======  =========  =========  ==========  ========  ========  =========  =======  =========
Mode   Period  Corner  Setup WNS  Setup TNS  Setup ends  Hold WNS  Hold TNS  Hold ends  Run (s)  Peak (GB)
=====  ======  ======  =========  =========  ==========  ========  ========  =========  =======  =========
func   869.5   SS      -4.6       -5.5       2           1.0       0.0       0          73       3.5
func   869.5   TT      0.0        0.0        0           6.3       0.0       0          65       3.5
func   869.5   FF      72.3       0.0        0           7.3       0.0       0          59       3.5
func   833     SS      -22.8      -129.5     15          1.0       0.0       0          75       3.6
func   833     TT      0.0        0.0        0           6.3       0.0       0          65       3.5
func   833     FF      54.0       0.0        0           7.3       0.0       0          59       3.5
shift  10000   SS      4408.0     0.0        0           0.5       0.0       0          67       3.9
shift  10000   TT      4551.5     0.0        0           6.1       0.0       0          60       3.9
shift  10000   FF      4637.5     0.0        0           7.3       0.0       0          57       3.9
=====  ======  ======  =========  =========  ==========  ========  ========  =========  =======  =========

A setup slack of 0.0 is a scan lockup latch at the top that borrows time from
its open phase (``u_stop4/...staged_data[84]`` to ``u_scan_lockup_stop9/D``
at TT). The eighteen sessions, the stop alone included, took 3 minutes 25
seconds with three sessions of 4 threads at a time, each using about two
cores. A second run gave the same figures in 4 minutes 10 seconds on a
busier machine, with flat sessions of 67 to 86 seconds.

The table below gives the worst slack of each class of path in the functional
mode, in ps. Ports count as the top. The stop-to-top setup figure of 0.0 at
SS and TT is again a lockup latch.

======  ======  =========  =========  =========  =========  =========  =========  =========  =========
Period  Corner  Setup top  Setup      Setup      Setup      Hold top   Hold       Hold       Hold
                to stop    stop to    stop to    inside a   to stop    stop to    stop to    inside a
                           top        stop       stop                  top        stop       stop
======  ======  =========  =========  =========  =========  =========  =========  =========  =========
869.5   SS      42.3       0.0        104.0      67.8       41.0       49.1       92.4       21.5
869.5   TT      156.7      0.0        251.4      275.6      19.6       36.9       59.7       12.5
869.5   FF      215.7      72.3       341.1      381.8      11.7       22.5       41.2       7.3
833     SS      20.4       0.0        67.5       31.3       41.0       49.1       92.4       21.5
833     TT      134.8      0.0        214.9      239.1      19.6       36.9       59.7       12.5
833     FF      193.8      54.0       304.6      345.3      11.7       22.5       41.2       7.3
======  ======  =========  =========  =========  =========  =========  =========  =========  =========

2 Worst paths
=============

The worst paths of the functional mode at SS and 869.5 ps are below, slack in
ps (``build/flat_timing/869.5/flat-func-SS``)::

    Worst setup paths
        -4.6  u_egress0.u_output.main_data[71]$_DFFE_PP_/QN -> link0_rsp_flit[71]
        -0.9  u_egress2.u_output.main_data[25]$_DFFE_PP_/QN -> link2_rsp_flit[25]
         0.0  u_stop6/g_response[1].u_queue.staged_data[84]$_DFF_P_/QN -> u_scan_lockup_stop13/D
         0.0  u_stop0/g_vault_allocation[0].u_flow_weight.current_sources[89]$_SDFFE_PP0P_/QN -> u_scan_lockup_stop0/D
         0.0  u_stop4/g_vault_allocation[0].u_flow_weight.current_sources[89]$_SDFFE_PP0P_/QN -> u_scan_lockup_stop8/D
    Worst hold paths
         1.0  link1_req_flit[21] -> u_ingress1.u_port.skid_data[21]$_DFFE_PP_/D
         2.2  link2_req_flit[2] -> u_ingress2.u_port.skid_data[2]$_DFFE_PP_/D
         6.7  link2_req_flit[76] -> u_ingress2.u_port.skid_data[76]$_DFFE_PP_/D
         6.7  link1_req_flit[79] -> u_ingress1.u_port.skid_data[79]$_DFFE_PP_/D
         6.9  link2_req_flit[27] -> u_ingress2.u_port.skid_data[27]$_DFFE_PP_/D

The worst path of each class at SS, setup, then hold at FF::

    top to stop     42.3  vault2_rsp_valid -> u_stop1/g_response[0].u_queue.space$_SDFF_PP0_/D
    stop to stop   104.0  u_stop5/g_ring_output[1].u_ring_output.register_data[24]$_DFF_P_/QN
                          -> u_stop4/g_ring_input[1].u_ring_input.arrival_flit[24]$_DFF_P_/D
    inside a stop   67.8  u_stop4/g_ring_output[1].u_allocator.score[50]$_SDFF_PP0_/QN
                          -> u_stop4/g_response[1].u_queue.u_second_gate.u_cell/ENA
    top to stop     11.7  vault5_rsp_flit[73] -> u_stop2/g_response[1].u_queue.staged_data[73]$_DFF_P_/D
    inside a stop    7.3  u_stop7/g_ring_output[0].u_ring_output.register_data[133]$_DFF_P_/QN
                          -> u_stop7/g_ring_output[0].u_ring_output.register_data[138]$_DFF_P_/SI

At 833 ps the fifteen setup misses are all ``link0_rsp_flit`` and
``link2_rsp_flit`` outputs, the worst at -22.8 ps (``link0_rsp_flit[71]``).
Every ring hop keeps at least 67.5 ps at SS.

3 Port budgets in the flat session
==================================

The top's SDC counts its port budgets from the register nearest the mean clock
arrival of the block's registers. Timed alone, the top reads each stop as a
macro, which the mean leaves out. Flat, the stops' registers count too, and
they are most of the block's. At SS the chosen register is
``u_stop3/...g_entry[3].value[20]$_DFF_P_/CLK``, whose clock leaves the top's
tree at ``clkbuf_4_2__f_clk``. The top alone chose
``u_egress0.u_input0.entry_data[0]``. On ``link0_rsp_flit[71]`` the data
arrives at 899.9 ps flat against 901.5 ps alone, and the required time moves
as below.

==================================  ==========  ======
Capture side at SS (ps)             Top alone   Flat
==================================  ==========  ======
Reference register's clock arrival  486.9       467.8
Clock reconvergence pessimism       48.4        17.8
Slack                               43.6        -4.6
==================================  ==========  ======

The reference is 19.1 ps earlier, and it shares less of the tree with the
egress registers, so 30.6 ps of pessimism removal is lost. The same shift
takes input hold from 18.5 ps alone to 1.0 ps flat at SS. These misses
therefore come from the definition of the reference. The link paths
themselves are as fast as the top alone sees them. The top's sign-off
configuration reads the stops as macros, so its port figures are those of
the top alone. The flat session fails on them until the SDC names a
reference that does not change with the hierarchy, or the flat figures are
accepted as the binding ones.

4 Hold inside the stop, flat and alone
======================================

The stop was timed alone with its own SDC in the same way
(``build/flat_timing/*/stop-*``). Its register-to-register figures equal
those of every placement to 0.1 ps at every corner and in both modes, as
below (ps, functional mode at 869.5 ps).

======  ==================  ===================  =================  ==================
Corner  Setup inside, flat  Setup inside, alone  Hold inside, flat  Hold inside, alone
======  ==================  ===================  =================  ==================
SS      67.8                67.8                 21.5               21.5
TT      275.6               275.6                12.5               12.5
FF      381.8               381.8                7.3                7.3
======  ==================  ===================  =================  ==================

Both ends of such a path share the top's tree up to the stop's ``clk`` pin, so
the top's arrival cancels, and the stop's first clock buffer restores the
slew that the top's driver gives. The 4 to 6 ps loss of hold inside a block
that flat timing showed on another design is not seen here. The stop alone
misses setup at SS on its own port budgets (-0.2 ps on ``ring_ccw_in_flit[24]``
at 869.5 ps, -12.9 ps at 833 ps), which the flat session replaces with the
real hops, which keep 104.0 and 67.5 ps.

5 Checks and what was not checked
=================================

The stop's SDC sets case analysis on ``test_mode`` and ``scan_en`` and a 10%
derate on the SRAM's typical-only view; it has no false path, multicycle path
or disabled arc. The top's case analysis reaches all 16 stop pins with the
stop's own values in both modes, and the SRAM derate is applied once by
library cell. The script fails on any other exception in the stop's SDC that
it does not apply under each placement's path.

Of 562 drivers without parasitics, none has a load: they are full adders'
unused carry outputs and four spare tie cells per stop. Two of each stop's
``scan_in`` pins share one top net, so their two port nets' parasitics are
summed on it, as the reader warns.

``make test-flat-timing`` changes one input of the functional session at TT
for each case in ``tests/flat_timing``. Each exited non-zero and failed the
named check, which passes on the unchanged inputs (2 minutes 44 seconds)::

    PASS  stop_net_dropped: exit 1, FAIL  parasitics    8 loaded drivers unannotated
          (first u_stop0/g_ring_output\[1\].u_ring_output.register_data\[0\]$_DFF_P_/QN), 0 partially, 562 without load skipped
    PASS  tight_period: exit 1, FAIL  setup         WNS -118.1 ps, TNS -666896.4 ps, 16811 violating endpoints
    PASS  top_spef_missing: exit 1, FAIL  inputs        missing or empty: build/flat_timing/test/absent/final.spef

The dropped net is the first loaded net of the stop's extraction, so it is
missing in all eight placements.

Not checked: crosstalk, which no extraction here carries; paths that leave a
stop and enter it again, which the class inside a stop would count (none was
seen among the worst); and the SRAM's timing, which rests on a typical view,
so its figures are estimates.
