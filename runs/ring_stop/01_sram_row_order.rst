.. ============================================================================
.. 01_sram_row_order.rst  Order of the SRAM queues along the stop's north edge
.. ============================================================================

============================
Run 01: SRAM row queue order
============================

The first placement of the full-size stop put the two vault request queues at
the west end of the SRAM row and the two vault response queues at the east end.
Its worst paths ran from the ring output allocators into the ring output
registers and from those registers to the ring output pins. The output
registers sat between the ring pins (west half of the north and south edges)
and the response queues at the east end, which feed them, so a long wire lay on
one side of every such register.

The response queues are written from the vault pins on the west edge and read
into the ring output registers, whose pins lie on the west half of the north
and south edges. The request queues are read toward the vault pins, whose
output budget is 45% of the period. The row was therefore turned round, with
the response queues at the west end.

Both orders were placed from one netlist (36,335 cells, the RTL as it stood
before its commit), with everything else equal.

====================  ===============  ============  =========  ======================
Order, west to east   WNS at 833 (ps)  TNS (ps)      Hold (ps)  Utilization (%)
====================  ===============  ============  =========  ======================
Requests, responses   -35.4            -225.0        6.1        65.7
Responses, requests   -22.9            -296.5        6.1        65.6
====================  ===============  ============  =========  ======================

WNS gained 12.5 ps and TNS lost 71.5 ps, spread over more endpoints that miss
by a few ps each. The worst of the 50 reported paths are below, with the number of such ends.

=====================  ====================================================  ==========
Order                  Worst path                                            Slack (ps)
=====================  ====================================================  ==========
Requests, responses    reset register to ``ring_ccw_out_valid``              -35.4
Requests, responses    allocator score to ring output register (10 ends)     -17.3
Requests, responses    ring output register to ``ring_ccw_out_flit`` (23)    -8.7
Responses, requests    allocator score to ring output register (20 ends)     -22.9
Responses, requests    ring output register to ``ring_ccw_out_flit`` (10)    -9.7
Responses, requests    reset register to ``ring_ccw_out_valid``              -9.5
=====================  ====================================================  ==========

The response-west order was kept. Hold is with ideal clocks and was not
judged. The first placement's 64.5 ps came from an earlier state of the RTL,
so it is not compared here.
