.. ============================================================================
.. 05_sram_pin_access.rst  Router violations at the SRAM pin edge
.. ============================================================================

==============================================
Run 05: router violations at the SRAM pin edge
==============================================

The first route of the stop, from the clock stage of run 03, reached global
routing with no overflow after eight rounds of rip-up, and with the SRAM pin
edge as the tightest place, as the placement had foretold. There, from
(51.3, 63.8) to (53.6, 66.1) um, it asked for 122% of what detailed routing
can fill, and 17.9% of the die was above 100% (``tools/log_excerpts.rst``).

Detailed routing then stopped after four rounds with 870 violations, and a
further call with a time limit stopped at the same count. Of them, 290 were
spacing and end-of-line faults on M4 between signal wires and the SRAM's own
supply rails, and 110 were M6 shorts, nearly all within x = 46 to 56 um, at
the pin edge of the westmost SRAM (``g_response[1].u_queue.u_sram.u_low``).

1 Cause
=======

The SRAM's signal pins are 24 nm squares on M4 at the macro's edge, 24 nm
from the ends of its M4 supply rails, and M4 is blocked over the rest of the
macro. That SRAM is written from the registers of vault 1's response port,
which lie in the strip west of the SRAM row, so its write data crossed the
macro on M5 and M6 and came down onto the pins from above. Only one M5 track
crosses each pin, and the vias stacked on it could not be made clean. The
other SRAMs are fed from the logic beside their pin edges and had no such
faults.

2 Fixes
=======

The route stage puts an obstruction on M5 over a strip 1.2 um wide along each
SRAM's pin edge before global routing, so that the pins are entered on M4 from
the logic beside them, and removes the strips after detailed routing. Each
step below was routed from the same clock stage.

===========================================================  ==========  ========================================
Route                                                        Violations  Left where
===========================================================  ==========  ========================================
No strips                                                    870         westmost SRAM's pin edge
Strips over the full SRAM height                             31          ring pins over the SRAMs, north edge
Strips stop 2 um short; ring pins clear of the M5 straps     3           SRAM ``rclk`` pin above the strip's end
Strips stop 0.5 um short                                     0
===========================================================  ==========  ========================================

The 31 faults of the second row were of two kinds. The ring pins of the north
edge lie over the SRAMs, and where a pin fell inside a strip its M5 could not
leave it. Eight pins also lay beside the M5 supply straps that reach the edge,
too close for the spacing rule. The pins are now placed after the power grid,
and each edge skips the tracks within one wire and one spacing of a strap of
its own layer; the ring pins of the north and south edges keep the same
places, since the straps cross both edges at the same positions. The tree's
wide clock wires were also taken off the SRAM clock nets, but the last three
faults were those of an ``rclk`` pin 1.75 um below the top of the macro, above
the end of a strip; the strips now stop 0.5 um below the edge.

3 Results
=========

The route of the clock stage of run 04 closed with no violation in 6 rounds,
and did so again on a second build from the same files. Global routing took
8 rounds to clear overflow, and the tightest place moved to the pin edge of
the SRAM east of the first gap, at 139% of what detailed routing fills with
ease. The route stage took about 7 minutes on 8 threads.

4 Registered ring inputs
========================

With the ring inputs registered at the stop's boundary (run 06), the stop
grew to 178.848 x 86.400 um and its route stopped with 1,633 violations, 592
of them in the 10 um square at x = 50 to 60 um and y = 50 to 60 um, where the
first pair's gap meets the south edge of the SRAM row. The router reported that the count fell
too slowly (2,183 to 1,855 in 16 passes) and asked for room. The ring buses
whose pins lie on the north edge over the row come down along that edge to
their registers, and each gap enters 420 SRAM pins on M4.

Placement now holds the cells in each pair's gap to 55% density and those in
a band 4.32 um (16 rows) tall under the row to 45%, while they are spread. The
limits are removed before legal placement, whose check counts the taps under
a limited area as faults. The next route closed with no violation, and global routing cleared overflow in 9 rounds with 11.7% of the die
above 100%, the tightest place at 120%.

Antenna checks found nothing, because the kit's technology LEF has no antenna
rules, so no antenna repair was needed.
