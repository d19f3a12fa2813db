.. ============================================================================
.. 07_netlist_equivalence.rst  Routed stop proved equal to its RTL
.. ============================================================================

======================================
Run 07: routed netlist equal to its RTL
======================================

The routed stop of run 06 was not equivalent to its RTL. The equivalence
check found 5,052 compare points that differed, among them seven registers
(``g_request[0].u_output.data[111]``, ``g_response[1].u_queue.head_data[122]``
and others) and the SRAM input ``g_response[1].u_queue.u_sram.u_high``
``wdata_in[58]``. The placed database had been proved equal, so the fault
entered in the clock stage.

1 Finding the step
==================

The clock stage was run again with a database written after each of its
steps, and the netlist of each was compared with the RTL. The stage is
deterministic: its last database matched the committed one bit for bit.
The results are given in the following table.

=========================================  ==============================
Database after                             Equivalence check
=========================================  ==============================
Placement (``place.odb``)                  equal
Clock tree                                 equal (17 s)
Scan chains stitched again by leaf         not equal, 5,052 points (77 s)
=========================================  ==============================

Between the tree and the restitched chains, only four pins other than scan
inputs changed their driver. Three of them were buffers that the placement's
repair had put on a flop's output to split its fanout, for example::

    BUFx3_ASAP7_75t_L load_slew5779 (.A(_04539_), .Y(net5775));
    INVx2_ASAP7_75t_L _39111_       (.A(net5775), ...);   // to wdata_in[58]
    BUFx3_ASAP7_75t_L load_slew5780 (.A(net5775), .Y(net5776));
    BUFx3_ASAP7_75t_SL output5515   (.A(net5776), .Y(scan_out[3]));

After the restitch, ``load_slew5779/A`` was driven by the last flop of the
new chain 3 (``g_ring_input[0]...g_entry[3].value[9]``) in place of
``g_response[1].u_queue.staged_data[122]``, and the inverter to the SRAM
moved with it. The other two moved loads of ``head_data[111]`` and of a ring
input entry in the same way. The fourth, the output buffer of
``scan_out[0]``, serves the chain alone.

2 Cause and fix
===============

``scan_chain_tail`` finds the pin that a chain's last flop drives by walking
back from ``scan_out`` through buffers. It went through every buffer, so it
stopped at ``load_slew5779/A``, whose output also feeds logic, and the
restitch then moved that buffer with all its loads to another flop.

The walk now goes back through a buffer only where the buffer's output net
has no other load than the pin already found. For chain 3 the tail is now
``load_slew5780/A``, and ``load_slew5779`` keeps its flop. The top's
placement stage calls the same procedure before any repair, where port
nets hold no shared buffer, so it needs no change there. The equivalence
check of the stop now compares the final database by default.

3 Results
=========

With the fix, the clock stage was bisected again, and every step's database
was proved equal: restitched chains, input hold buffers, setup repair and the
stage's end. The stop was then built twice from clean exports: once with the
RTL and flow of run 06 and only this fix (07a), so that the fix alone is seen,
and once with the committed RTL, whose clock gates now take scan_en or
test_mode as their test enable (07b). The figures are given in the following
table, from the flow's own extraction, setup at SS and hold at FF.

===================================  ============  ============  ============
Figure                               06e           07a           07b
===================================  ============  ============  ============
Final netlist against RTL            not equal     equal         equal
Setup WNS at 833 ps (ps)             -7.8          -35.7         -127.8
Setup TNS at 833 ps (ps)             -28.7         -156.1        -292.7
Setup WNS at 869.5 ps (ps)           -0.5          -23.0         -115.1
Setup TNS at 869.5 ps (ps)           -0.5          -30.9         -197.8
Hold WNS at FF (ps)                  7.2           1.3           7.3
Router violations                    0             0             0
Slew and load violators, final       not counted   10            24
Cells (taps and fillers aside)       47,032        46,985        47,020
Cell area (um2)                      8,237.3       8,204.9       8,276.9
===================================  ============  ============  ============

Each final database was proved against the RTL that it was built from. The
scan flush passed on both, four chains of 3,168 and 3,169 flops with no
register off the chains.

The timing of 06e was that of a wrong netlist. In 07a and 07b the worst end
is a ring input flit bit, ``ring_ccw_in_flit`` to its arrival register, whose
hold buffers from the route stage drive long wires at up to 450 ps of slew
against the 320 ps limit::

     62.1   input_hold6059/Y (BUFx2)
    101.2   hold10319/Y (BUFx4)
    -35.7   slack (VIOLATED), 07a at 833 ps

The fix itself changes the inputs of three buffers. The loss in timing comes
from the repair's different course on the corrected netlist, which leaves
slew faults on hold buffers of the route stage.

4 Open
======

- Setup at both periods and the slew limit fail on 07b. The hold buffers
  that the route stage adds on long input nets need slew and load repair
  after them.
- Hold at FF in 07a came to 1.3 ps, inside the 5 ps margin that the flow
  keeps for flat timing.
- The top was not built again with the fix.
- The sign-off command was not run on these layouts.
