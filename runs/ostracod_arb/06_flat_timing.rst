.. ============================================================================
.. 06_flat_timing.rst  Flat timing of the top and its eight stops
.. ============================================================================

=====================================
Run 06: flat timing across the levels
=====================================

The routed top (``build/ostracod_arb/final.v`` and ``final.spef``, routed at
833 ps, written at 15:43) was timed with its eight stops read flat from the
routed stop (``build/ring_stop/final.v`` and ``final.spef``, 09:48). Each
``u_stopN`` is a module of its own, and each reads the stop's extraction under
its own path. ``make flat-timing`` runs ``scripts/flat_timing.tcl`` once for
each mode and corner, with one corner loaded in a session and clocks
propagated. The functional mode ran at the base period of 869.5 ps and at the
flow's 833 ps. Shift mode runs at its own 10 ns. The top alone, with the stop
as its abstract and Liberty view (``build/ring_stop/views``), and the stop
alone were timed in the same way for comparison.

The figures below were taken on commit 6821dff with the script, make include
and tests of this record, and with the top's SDCs that accept a named
reference register (section 1). Every flat session passes, in both modes, at
every corner and at both periods. The first reading, which failed the link
outputs at SS, is kept in section 5.

1 Reference of the port budgets
===============================

The top's SDC counts its port budgets from the register whose clock arrival is
nearest the mean of the block's registers (``at_mean_arrival``). The top's
own flow and its sign-off read each stop as a macro, which the mean leaves
out, so the reference is one of the top's registers. In the first flat
reading the stops' registers counted too, and they are most of the block's.
The chosen register then lay inside ``u_stop3``, 19.1 ps earlier than the
top's and sharing 30.6 ps less clock tree with the link egress registers, so
the link outputs lost that pessimism removal and input hold lost as much. The
data paths were unchanged. The port budgets are the top's contract with its
surroundings, so they must count from the same register in every view.

``make flat-timing`` now times the top alone first in each mode, corner and
period (``top-MODE-CORNER``), with the top's extraction and its SDC read as
is. It reads the chosen register back from the port delays of the
constraints as written, and keeps it in ``reference.txt``. The flat session
gives that register to the SDC in ``::port_reference``, which the SDC then
names as ``-reference_pin``. Without the variable the SDC calls
``at_mean_arrival`` exactly as before. The flat session reads the SDC once,
after the tree, because OpenSTA can't safely replace a port delay that has a
reference pin, and propagates the clocks itself. Its ``reference`` check
fails when the file is missing, when the register is not in the design, or
when any port delay counts from another register.

The registers chosen by the top alone are below. The last column is the
register that the flat session would choose for ``clk`` by itself, for
comparison. The choice does not depend on the period.

=====  ======  ======================================  =================================  ============================================
Mode   Corner  clk, top alone                          cfg_clk, top alone                 clk, flat session's own mean
=====  ======  ======================================  =================================  ============================================
func   SS      ``u_ingress2.index_flit[34]``           ``u_config_slave.r_error``         ``u_stop3/...u_buffer.g_entry[3].value[20]``
func   TT      ``u_ingress2.request_flit[111]``        ``u_config_slave.ar_held``         ``u_stop2/...u_buffer.g_entry[3].value[99]``
func   FF      ``u_egress2.u_output.skid_data[13]``    ``u_config_slave.araddr_held[9]``  ``u_stop3/...u_buffer.write_pointer[3]``
shift  SS      ``u_egress2.u_input1.entry_data[173]``                                     ``u_stop5/...u_buffer.g_entry[1].value[44]``
shift  TT      ``u_ingress3.u_port.skid_data[40]``                                        ``u_stop5/...u_buffer.g_entry[5].value[59]``
shift  FF      ``u_egress1.u_output.skid_data[84]``                                       ``u_stop2/...u_buffer.g_entry[2].value[57]``
=====  ======  ======================================  =================================  ============================================

The worst link output and link input hold at SS and 869.5 ps are compared
below. The first reading is the flat session with the reference taken among
all registers. The reference clock arrival counts from the capturing edge.

==================================  ==========  =============  ==========
link0_rsp_flit[71] at SS (ps)       Top alone   Flat, first    Flat, now
==================================  ==========  =============  ==========
Data arrival                        901.5       899.9          899.9
Reference register's clock arrival  487.5       467.8          486.2
Clock reconvergence pessimism       41.1        17.8           40.8
Setup slack                         36.9        -4.6           36.9
Setup slack at 833 ps                           -22.8          18.6
Hold of link1_req_flit[21]          19.1        1.0            19.4
==================================  ==========  =============  ==========

The first reading compared against 43.6 ps for the top alone, from
``u_egress0.u_input0.entry_data[0]``. That figure comes from the flow's own
report, which loads SS and FF together and takes the register nearest the mean
at both corners. Timed alone at SS only, as the sign-off and the sessions here
do, the top gives 36.9 ps. The sign-off's SS session on its own extraction
chose ``u_egress3.u_input0.entry_data[228]``, whose arrival is 0.4 ps from
that of ``u_ingress2.index_flit[34]`` here. With that register named instead,
the top alone gives 36.7 ps on ``link0_rsp_flit[71]`` and 19.0 ps of input
hold.

2 Figures by mode and corner
============================

The figures of the nine flat sessions are below, in ps, with the top alone's
worst slack beside them. A violating endpoint is one with negative slack. No
session found an unconstrained endpoint, and every loaded net was annotated.

=====  ======  ======  =========  =========  ==========  ========  ==========  =========  =========  =======  =========
Mode   Period  Corner  Setup WNS  Setup TNS  Setup ends  Hold WNS  Hold ends   Top alone  Top alone  Run (s)  Peak (GB)
                                                                               setup      hold
=====  ======  ======  =========  =========  ==========  ========  ==========  =========  =========  =======  =========
func   869.5   SS      0.0        0.0        0           19.4      0           0.0        19.1       53       3.5
func   869.5   TT      0.0        0.0        0           12.5      0           0.0        12.9       57       3.5
func   869.5   FF      72.3       0.0        0           7.3       0           72.5       8.1        51       3.5
func   833     SS      0.0        0.0        0           19.4      0           0.0        19.1       58       3.5
func   833     TT      0.0        0.0        0           12.5      0           0.0        12.9       50       3.5
func   833     FF      54.0       0.0        0           7.3       0           54.3       8.1        49       3.5
shift  10000   SS      4408.0     0.0        0           18.2      0           4408.4     17.9       48       3.9
shift  10000   TT      4551.5     0.0        0           12.5      0           4551.7     13.9       46       3.9
shift  10000   FF      4637.5     0.0        0           7.3       0           4637.8     8.1        50       4.0
=====  ======  ======  =========  =========  ==========  ========  ==========  =========  =========  =======  =========

A setup slack of 0.0 is a scan lockup latch at the top that borrows time from
its open phase (``u_stop0/...staged_data[84]`` to ``u_scan_lockup_stop1/D``
at SS). The 27 sessions, the top and the stop alone included, took 5 minutes
3 seconds with two sessions of 4 threads at a time. A top-alone session took
6 to 8 seconds in 1.2 GB. The flat sessions took 46 to 58 seconds, against
59 to 86 in the first reading, and now read the SDC once.

The table below gives the worst slack of each class of path in the functional
mode, in ps. Ports count as the top. The stop-to-top setup figure of 0.0 at
SS and TT is again a lockup latch.

======  ======  =========  =========  =========  =========  =========  =========  =========  =========
Period  Corner  Setup top  Setup      Setup      Setup      Hold top   Hold       Hold       Hold
                to stop    stop to    stop to    inside a   to stop    stop to    stop to    inside a
                           top        stop       stop                  top        stop       stop
======  ======  =========  =========  =========  =========  =========  =========  =========  =========
869.5   SS      24.7       0.0        104.0      67.8       59.4       33.5       92.4       21.5
869.5   TT      150.1      0.0        251.4      275.6      26.4       30.3       59.7       12.5
869.5   FF      215.1      72.3       341.1      381.8      12.1       26.8       41.2       7.3
833     SS      2.8        0.0        67.5       31.3       59.4       33.5       92.4       21.5
833     TT      128.2      0.0        214.9      239.1      26.4       30.3       59.7       12.5
833     FF      193.2      54.0       304.6      345.3      12.1       26.8       41.2       7.3
======  ======  =========  =========  =========  =========  =========  =========  =========  =========

The paths from top to stop lost 17.6 ps of setup at SS against the first
reading, and gained 18.4 ps of hold, because the vault inputs now count from
the later reference. The top alone sees the same input budget at the stop's
pin. At 833 ps and SS it gives 2.6 ps from ``vault2_rsp_valid`` to
``u_stop1/vault0_rsp_valid``, where the flat session gives 2.8 ps to the
register behind it.

3 Worst paths
=============

The worst paths of the functional mode at SS and 869.5 ps are below, slack in
ps (``build/flat_timing/869.5/flat-func-SS``)::

    Worst setup paths
         0.0  u_stop0/g_response[1].u_queue.staged_data[84]$_DFF_P_/QN -> u_scan_lockup_stop1/D
         0.0  u_stop2/g_response[1].u_queue.staged_data[84]$_DFF_P_/QN -> u_scan_lockup_stop5/D
         0.0  u_stop6/g_response[1].u_queue.staged_data[84]$_DFF_P_/QN -> u_scan_lockup_stop13/D
    Worst hold paths
        19.4  link1_req_flit[21] -> u_ingress1.u_port.skid_data[21]$_DFFE_PP_/D
        20.6  link2_req_flit[2] -> u_ingress2.u_port.skid_data[2]$_DFFE_PP_/D
        21.5  u_stop6/g_response[0].u_queue.sram_write_address[0]$_SDFFE_PP0P_/QN
              -> u_stop6/g_ring_input[1].u_ring_input.g_channel[3].u_buffer.g_entry[3].value[116]$_DFF_P_/SI

The worst path of each class at SS, setup, then hold at FF::

    top to stop     24.7  vault2_rsp_valid -> u_stop1/g_response[0].u_queue.space$_SDFF_PP0_/D
    stop to stop   104.0  u_stop5/g_ring_output[1].u_ring_output.register_data[24]$_DFF_P_/QN
                          -> u_stop4/g_ring_input[1].u_ring_input.arrival_flit[24]$_DFF_P_/D
    inside a stop   67.8  u_stop4/g_ring_output[1].u_allocator.score[50]$_SDFF_PP0_/QN
                          -> u_stop4/g_response[1].u_queue.u_second_gate.u_cell/ENA
    top to stop     12.1  vault5_rsp_flit[73] -> u_stop2/g_response[1].u_queue.staged_data[73]$_DFF_P_/D
    inside a stop    7.3  u_stop7/g_ring_output[0].u_ring_output.register_data[133]$_DFF_P_/QN
                          -> u_stop7/g_ring_output[0].u_ring_output.register_data[138]$_DFF_P_/SI

The worst link output is ``link0_rsp_flit[71]`` at 36.9 ps (869.5 ps) and
18.6 ps (833 ps), as in section 1. Every ring hop keeps at least 67.5 ps at
SS.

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
slew that the top's driver gives. The stop alone misses setup at SS on its own
port budgets (-0.2 ps on ``ring_ccw_in_flit[24]`` at 869.5 ps, -12.9 ps at
833 ps), which the flat session replaces with the real hops, which keep
104.0 and 67.5 ps.

5 First reading
===============

The first reading took the reference register in the flat session itself, over
the stops' registers as well as the top's, and read the SDC before and after
the wires. Its figures are below, in ps.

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

Every setup miss was a link output (``link0_rsp_flit`` and
``link2_rsp_flit``), the worst ``link0_rsp_flit[71]``, and the worst hold was
``link1_req_flit[21]`` at 1.0 ps. The classes of path of the first reading are
below, in ps. Paths between and inside the stops do not depend on the
reference and are unchanged.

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

6 Checks and what was not checked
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
named check, which passes on the unchanged inputs (2 minutes 8 seconds)::

    PASS  reference_missing: exit 1, FAIL  reference     no reference register in
          'build/flat_timing/test/absent/reference.txt'
    PASS  reference_unknown: exit 1, FAIL  reference     not in the design: u_ingress9.index_flit[34]$_DFFE_PP_/CLK
    PASS  stop_net_dropped: exit 1, FAIL  parasitics    8 loaded drivers unannotated
          (first u_stop0/g_ring_output\[1\].u_ring_output.register_data\[0\]$_DFF_P_/QN), 0 partially, 562 without load skipped
    PASS  tight_period: exit 1, FAIL  setup         WNS -118.1 ps, TNS -663264.7 ps, 16757 violating endpoints
    PASS  top_spef_missing: exit 1, FAIL  inputs        missing or empty: build/flat_timing/test/absent/final.spef

Not checked: a port delay that counts from another register than the named
one, which no bad input here can make without changing the SDC; the
reference that the sign-off chooses on its own extraction, which section 1
compares at SS only; crosstalk, which no extraction here carries; paths that
leave a stop and enter it again, which the class inside a stop would count
(none was seen among the worst); and the SRAM's timing, which rests on a
typical view, so its figures are estimates.

7 Reading on the rebuilt top
============================

The top was rebuilt as run ostracod_arb-07 (commit 7bc4c22), with the stop
abstract's obstructions on M1 to M4 kept past the stops' north and south
edges. ``make flat-timing`` was run again on its final netlist and extraction
(``build/ostracod_arb/final.v`` and ``final.spef``) with the stop of run
ring_stop-08, at commit 7bc4c22 plus this record. Every flat session passed,
with no violating endpoint in any class, mode or corner. The setup slack of
each session is below, worst of each class in ps; hold is the session's worst.
The 0.0 setup figures are the scan lockup latches, which borrow.

=====  ======  ======  ======  ====  ===========  ===========  ============  =============
Mode   Period  Corner  Setup   Hold  Top to stop  Stop to top  Stop to stop  Inside a stop
=====  ======  ======  ======  ====  ===========  ===========  ============  =============
func   869.5   SS      -0.0    17.6  49.7         0.0          108.7         67.8
func   869.5   TT      8.8     12.2  142.6        8.8          267.6         275.6
func   869.5   FF      91.8    6.3   195.6        91.8         352.7         381.8
func   833     SS      -0.0    17.6  27.8         0.0          72.2          31.3
func   833     TT      -0.0    12.2  120.7        0.0          231.1         239.1
func   833     FF      73.6    6.3   173.7        73.6         316.2         345.3
shift  10 ns   SS      4433.8  17.6  5528.0       4433.8       9239.2        9198.3
shift  10 ns   TT      4574.1  12.2  5621.0       4574.1       9398.1        9406.1
shift  10 ns   FF      4657.1  6.3   5673.5       4657.1       9483.2        9512.3
=====  ======  ======  ======  ====  ===========  ===========  ============  =============

The notch hop from ``u_stop5`` to ``u_stop4`` is still the worst stop-to-stop
path, 108.7 ps at 869.5 ps and 72.2 ps at 833 ps at SS. The worst hold of the
flat top is 6.3 ps at FF, on a scan shift path between two of the top's own
link egress registers. Inside a stop it is 7.3 ps, on a scan shift path too,
and from the vault ports into the stops 7.2 ps. The 27 sessions took 4
minutes 25 seconds.
