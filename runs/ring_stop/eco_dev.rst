.. ============================================================================
.. eco_dev.rst  First timing ECO round of the stop at 833 ps
.. ============================================================================

============================================
ECO development: stop round 1 at 833 ps
============================================

The 1.2 GHz ECO was developed on a copy of the routed stop of run
ring_stop-08 (final database, DEF and netlist) and of the extraction that
its whole sign-off run wrote (run ring_stop-10, ``parasitics/SS.spef`` and
``FF.spef``). The copy stands in ``build/h_eco/ring_stop``, and ``make
eco-figures-ring_stop STOP_ECO_BASE=build/h_eco/ring_stop`` ran the round.
The ECO's sign-off configuration is ``signoff/ring_stop_eco.toml``.

1 Round
=======

A round reads its start database, the base for round 1, with sign-off's own
extraction of it at SS and FF. Setup is repaired at SS and hold at FF by
sizing, Vt swap and buffers, with registers, clock gates and the clock
tree's cells held. Cells that the repair did not change are locked while the
changed and new ones are legalized, and only the nets of those cells lose
their wires and are routed again. Fill is laid again afterwards. The round
writes ``eco_N.odb``, its DEF and netlist, a list of its changes, and its
figures against the base's own cell count and 4% limit. Sign-off's
parasitics check is then run on the round's DEF, and its extraction serves
both the round's figures and the next round's start.

2 Results
=========

The base's count is 47,028 cells, so the limit is 1,881 changed cells. The
figures of the round and of sign-off's slack check on it are below.

============================================  ==============  ==============
Figure                                        Before          Round 1
============================================  ==============  ==============
Cells resized, swapped or added (of 1,881)    0               0
Nets routed again                             0               0
Router markers                                0               0
Setup WNS at SS, func, sign-off (ps)          -7.6            -7.6
Setup ends missing at SS, func, sign-off      1               1
Setup WNS at SS, func, round session (ps)     -8.2            -8.2
Setup TNS at SS, func, round session (ps)     -27.4           -27.4
Hold WNS at FF, func, round session (ps)      7.2             7.2
Hold WNS at FF, shift, round session (ps)     7.2             7.2
============================================  ==============  ==============

The repair changed no cell. It found every step on the failing paths to
gain less than it cost, and a search of every size and Vt of each cell along
them found no better one either. The round's own session and sign-off
disagree on which ends fail, as section 3 explains.

3 Failing paths
===============

Sign-off fails one end at 833 ps, by 7.6 ps::

    fail setup/func/SS: -0.00761 ns (at least 0), ring_ccw_in_flit[24] to
    g_ring_input[1].u_ring_input.arrival_flit[24]$_DFF_P_/D; 1 of 26052
    endpoints miss, by 0.00761 ns in all

The input's path runs from the port buffer through the input's hold buffer
(BUFx12f) onto a 31.5 fF net that reaches the next hold buffer 18 um away in
x, but runs round an SRAM. That wire takes 86 ps at SS, with a slew of
259 ps at its end, and two more hold buffers follow (34 ps). The same path
has 100 ps of hold at FF. Sizing each buffer on it makes it slower. Taking
out the last hold buffer (14.8 ps at SS) would meet setup with about 90 ps
of hold left, but the ECO's rules allow sizing, swaps and added cells only,
so the round does not take cells out.

The round's own session reads three more ends failing, all clockwise ring
outputs launched by ``g_ring_output[0].u_ring_output.register_data`` (worst
``ring_cw_out_flit[94]``, -8.2 ps). With SS and FF loaded together, the
constraints count the port budgets from a register clocked at 268.6 ps at SS,
where sign-off, with SS alone, counts from one at 315.5 ps. The round's
figures are therefore taken with one corner a session since commit faa3cef.
The repair itself still runs with both corners, so it aims at the output
ports too. Those paths have a clock 53 ps after the budget's reference, an
SLVT register at its largest size, and an inverter and a port buffer only.

4 Sign-off checks
=================

``signoff run signoff/ring_stop_eco.toml --only slack,sdc,frozen,routing,placement,goals``
was run on round 1 with ``-D base=build/h_eco/ring_stop -D
eco=build/h_eco/ring_stop/eco -D round=eco_1``. Its result lines were::

    PASS  placement    4 of 4 items passed, 21 s
    FAIL  frozen       7 of 8 items passed, 95 s
            fail listed: 1 frozen.except names that match no change: FILLER_*
    PASS  routing      6 of 6 items passed, 260 s
    FAIL  slack        35 of 36 items passed, 275 s

The frozen check passed ports, logic, clock tree, pins, pin order, outline
and placement. Its one failure is the filler entry under ``except``, which
must match a change: a round that changes no cell lays the fill exactly as
before. A round that changes cells lays new fillers in the rows it touches,
which that entry covers.

5 Grid
======

``make check-grid-frozen-ring_stop`` compared the 40,185 supply shapes of
the round's database with the base's and found none missing or added.
``make test-grid-frozen-ring_stop`` cut one M5 strap of VDD 1 um short in a
copy, and the check failed on it with one shape missing and one added.

6 Not run
=========

The ECO'd stop's views, the top's round and flat timing with the ECO'd stop
were not run for this record. DRC, LVS, equivalence and the remaining
sign-off checks were not run on the round.

7 Later
=======

The ECO was then made on the base of run ring_stop-12, whose round changes
cells (runs/ring_stop/12_eco.rst). That round showed two faults of the
scripts described here. Repair moved resized cells, which the frozen check's
placement item fails, so every start cell is now kept in its place. The
filler entry of the frozen table matches no change in any round, since the
check does not count fillers, and was removed. Section 4's reading of that
entry is therefore wrong. The one-corner sessions of the round's row stopped
on a session with one corner loaded until commit 67d850e.
