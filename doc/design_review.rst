.. ============================================================================
.. design_review.rst  Review findings against the plan and their cover
.. ============================================================================

==========================
Ostracod-ARB design review
==========================

1 Review
========

The plan of Ostracod-ARB was reviewed before design work against the
requirements alone. Concrete cases were worked through it step by step (area
and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards), and only
faults that a case could show were reported. Each finding below was accepted
and the plan was fixed. Cases SR-1 to SR-4 come from a second pass over the
allocator and reset rules, which the interface specification already fixes.
Cases IM-1 and IM-2 were found later, by the routed stop and by the
testbench. Cases CL-1 to CL-8 were found in the closure of the base revision
and cases EC-1 to EC-4 in the 1.2 GHz timing ECO, by their runs.

A cover is marked as passed once its run has passed and been recorded, and
stays marked as planned until then. Bench runs are named by their ``test``
argument. Their results are those of the bench run within the whole sign-off
run of the top (run record ``runs/ostracod_arb/05_link_legs.rst``, section
4), where all twelve runs passed, and of the later bench runs of the
committed bench, which passed too. Layout runs are named as in the table of
runs (``runs/runs.csv``), and flat timing is that of run record
``runs/ostracod_arb/06_flat_timing.rst``, section 7, on the routed top of run
ostracod_arb-07.

2 Findings
==========

The findings, their fixes and their cover are below.

+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| Case  | Failing case                                 | Severity | Fix or reason for none                 | Cover                            |
+=======+==============================================+==========+========================================+==================================+
| DR-1  | The divider was reset by ``rst_n``, so       | serious  | The divider is held only while both    | passed: ``test=reset_cfg`` with  |
|       | ``cfg_clk`` had no edges while ``rst_n`` was |          | resets are low. The ``cfg_clk``        | both release orders,             |
|       | low. Releasing both resets together left the |          | domain's reset is extended after the   | ``test=reset_main`` with         |
|       | AXI4-Lite slave unreset (X in four-state     |          | divider restarts (SR-4), so the resets | ``rst_n`` alone during AXI4-Lite |
|       | simulation), and ``rst_n`` alone froze its   |          | may be released in either order.       | traffic, and the four-state      |
|       | handshakes while the master's clock ran, so  |          |                                        | reset simulation of both levels  |
|       | read responses were repeated.                |          |                                        | (``make xcheck-ostracod_arb``),  |
|       |                                              |          |                                        | in which no control output is    |
|       |                                              |          |                                        | unknown after reset              |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| DR-2  | The interleave table was a ``cfg_clk``       | serious  | Every setting is a ``clk``-domain      | passed: ``test=reset_cfg`` with  |
|       | register, so ``cfg_rst_n`` alone reset it    |          | register reset by ``rst_n``, and the   | routing checked,                 |
|       | under live traffic and a read of one address |          | ``cfg_clk`` domain holds only the      | ``test=registers`` with a        |
|       | reached another vault than its write. A      |          | AXI4-Lite slave. Interleave writes go  | rewrite and commit in mid-       |
|       | rewrite took eight writes and steered        |          | to a shadow copy that one write to     | traffic, and ``test=ordering``   |
|       | traffic through seven mixed tables.          |          | ``COMMIT`` makes active.               | across a commit                  |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| DR-3  | The phase output toggles every ``clk`` cycle | serious  | The output is ``div_phase``, a         | passed: sign-off slack of the    |
|       | but was budgeted as an AXI4-Lite port at 45% |          | ``clk``-domain register under the      | top in both modes at every       |
|       | of the ``cfg_clk`` period, which left about  |          | 40%-of-``clk`` budget.                 | corner, with ``div_phase`` under |
|       | 58 ps inside the block at 833 ps.            |          |                                        | the 40%-of-``clk`` budget (whole |
|       |                                              |          |                                        | run of run ostracod_arb-05b)     |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| DR-4  | The reset reached the ready registers one    | serious  | Every ready and valid is gated by the  | passed: ``test=reset_main`` and  |
|       | edge after the logic behind them, so link    |          | registered reset of the logic behind   | ``test=reset_cfg``, each with    |
|       | request and vault response ports accepted    |          | its port. The reset stages are         | every port checked during reset, |
|       | flits during reset. After a one-cycle pulse  |          | balanced so that every stop leaves     | a minimum-width pulse, credits   |
|       | a notch retiming register left reset before  |          | reset in the same cycle. Hops have no  | checked after reset, and an      |
|       | the stops and delivered an old flit into a   |          | retiming register, and minimum reset   | access in the first cycle after  |
|       | cleared buffer, with an extra credit.        |          | widths are specified.                  | reset. Flat timing of the routed |
|       |                                              |          |                                        | top meets every path from the    |
|       |                                              |          |                                        | top's reset stages into the      |
|       |                                              |          |                                        | stops at every corner            |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| DR-5  | Both vaults of a stop wrote their responses  | serious  | Each vault has its own response queue, | passed: ``test=vault_streams``   |
|       | into one two-port SRAM queue at one write    |          | which is its ring injection queue.     | with both vaults of a stop       |
|       | per cycle, so each vault response port ran   |          | Host requests enter through a flop     | streaming, ``vault_rate_pct``    |
|       | at half a flit per cycle.                    |          | FIFO.                                  | 100, and ``test=workload``       |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| DR-6  | A request waiting behind a blocked head was  | serious  | Host requests enter a 4-entry flop     | passed: ``test=blocked_head``,   |
|       | written into the 128-bit SRAM queue, which   |          | FIFO of 134 bits, holding the flit,    | each link to every vault behind  |
|       | has no room for its 4-bit vault number, so   |          | the vault number and the two route     | a blocked head, routing checked  |
|       | it could not be routed.                      |          | bits looked up at the write.           |                                  |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| DR-7  | An input waiting for a full downstream       | serious  | The starvation counter counts only     | passed: ``test=starvation``, a   |
|       | buffer starved. A forced grant either sent   |          | cycles in which the input was eligible | vault ready held low with a      |
|       | its flit into the full buffer or held the    |          | and lost. A forced grant goes to an    | small threshold, checked for     |
|       | output, so responses queued behind it and    |          | eligible input, and no output is       | loss and progress, with the      |
|       | two vaults could wait on each other.         |          | reserved.                              | allocator assertions             |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| DR-8  | Requests and responses shared one flow       | serious  | Each output keeps a flow weight per    | passed: ``test=fairness``, both  |
|       | weight at a ring output, so link 0's         |          | class, and ``host_rsp_weight`` carries | cases with measured shares       |
|       | requests took two thirds of vault 6 against  |          | the host response output's weight to a | (vault 6 at 50% for each link)   |
|       | link 1. The link egress had no weights, so   |          | weighted link egress allocator. SR-1   |                                  |
|       | one local vault took half of a link's        |          | later changed what the weight counts.  |                                  |
|       | responses against three remote ones.         |          |                                        |                                  |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| DR-9  | With the die 320 um wide, a stop in the east | serious  | The outline is derived from the east   | passed: the stop at 61.51% at    |
|       | column is at most 148 x 69 um and holds its  |          | column, about 345 um wide and 143,000  | its floorplan, and the top's     |
|       | cells and SRAMs at 72% utilization, against  |          | um2 at the planned size, and fixed at  | floorplan check with seven       |
|       | 62%.                                         |          | RTL freeze from the measured stop      | channels of 11.952 to 12.000 um  |
|       |                                              |          | area.                                  | and the outline of the plan,     |
|       |                                              |          |                                        | section 12.2                     |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| DR-10 | The east-edge vault order did not follow     | serious  | The pin order along each edge follows  | passed: the floorplan check of   |
|       | W1's port order under its orientation, so    |          | the stops' port order. The east edge   | the top's pin order (east edge   |
|       | W1's two vault buses crossed beside E1 and   |          | runs 15, 14, 2, 13, 12, 3, 11, 10 from | 15, 14, 2, 13, 12, 3, 11, 10     |
|       | needed about 780 tracks where a channel      |          | south to north, and each W1 bus takes  | from the south), and the routed  |
|       | holds 437.                                   |          | its own channel.                       | top with no router violation     |
|       |                                              |          |                                        | (runs ostracod_arb-05b and -07)  |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| DR-11 | A retiming register on the notch hop made    | serious  | No retiming register. The notch hop is | passed: ``test=latency``,        |
|       | its credit loop six cycles and the credit    |          | one register-to-register cycle with    | ``hop_latency_cycles`` 3, and    |
|       | return two cycles against one, and W5's ring |          | repeaters, and a channel runs north of | flat timing of the routed top,   |
|       | pins had no channel to leave by.             |          | W5. The boundary register of IM-1 sits | where the notch hop from         |
|       |                                              |          | inside the receiving stop, off the     | ``u_stop5`` to ``u_stop4`` is    |
|       |                                              |          | wire.                                  | the worst stop-to-stop path at   |
|       |                                              |          |                                        | SS with 108.7 ps of setup slack  |
|       |                                              |          |                                        | at 869.5 ps and 72.2 ps at 833   |
|       |                                              |          |                                        | ps                               |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| DR-12 | The trial gate (placed setup within 5% of    | serious  | The gate stays, and the base flow is   | passed: placed timing at 833 ps  |
|       | 833 ps) admits an 874 ps placed path, which  |          | implemented at 833 ps and signed off   | at the trial (runs ring_stop-02  |
|       | misses even 869.5 ps. Closing 42 ps plus the |          | at 869.5 ps, so that the routed base   | and ostracod_arb-01), the routed |
|       | routing loss would take thousands of changes |          | is within 2% of 833 ps before the      | stop's WNS of -13.5 ps at 833 ps |
|       | against the 4% limit.                        |          | first ECO round.                       | (run ring_stop-08), and the      |
|       |                                              |          |                                        | routed top's WNS of 0.0 ps at    |
|       |                                              |          |                                        | 833 ps (runs ostracod_arb-05b    |
|       |                                              |          |                                        | and -07)                         |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| DR-13 | Per-link flit counters on ``cfg_clk``        | minor    | The counters are ``clk``-domain        | passed: ``test=registers``,      |
|       | sampled every other ``clk`` cycle and        |          | registers.                             | counter reads against the        |
|       | counted half the flits.                      |          |                                        | bench's count                    |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| DR-14 | An LFSR loaded from ``stop_id`` alone stays  | minor    | The load value mixes the programmed    | passed: ``test=registers`` with  |
|       | at zero in stop 0, and the allocators of one |          | seed, ``stop_id`` and the allocator    | seed writes that zero the mix,   |
|       | stop draw the same numbers.                  |          | index, with 1 in place of zero.        | and the bench's assertion that   |
|       |                                              |          |                                        | no LFSR is zero                  |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| DR-15 | The top's grid had no standard-cell rails    | minor    | M1 and M2 rails in the top region and  | passed: the top's sign-off grid  |
|       | for the top's own cells and repeaters.       |          | the channels.                          | check (whole run of run          |
|       |                                              |          |                                        | ostracod_arb-05b) and the stop's |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| DR-16 | Two columns of four SRAMs are 134 um tall,   | minor    | One row of eight along the stop's long | passed: the stop's sign-off      |
|       | more than the stop.                          |          | side, mirrored in pairs.               | macro and placement checks       |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| SR-1  | Flow weights summed the inputs' weights, and | serious  | Flits carry their source in the route  | passed: ``test=fairness`` with   |
|       | the clockwise outputs feed each other around |          | field, and an input's weight is the    | measured shares. The allocator   |
|       | the ring, so every weight saturated at 15    |          | number of distinct sources that it     | rule is fixed in the interface   |
|       | and a host request got 1/16 of a lottery     |          | sent to that output within the window. | specification, section 6.4       |
|       | where it should get 1/2.                     |          |                                        |                                  |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| SR-2  | Priority credit could fall below zero, so    | serious  | Credit stops at zero, so contenders    | passed: ``test=fairness`` with   |
|       | under constant contention a weight-3 flow    |          | without credit tie and the lottery     | measured shares                  |
|       | got one grant in four against a weight-1     |          | decides.                               |                                  |
|       | flow.                                        |          |                                        |                                  |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| SR-3  | AXI4-Lite writes were accepted and lost      | serious  | The slave holds its request readies    | passed: ``test=reset_main``      |
|       | while ``rst_n`` alone was low, because       |          | low while the ``clk`` domain is in     |                                  |
|       | ``rst_n`` holds the settings at their        |          | reset, and keeps an access accepted    |                                  |
|       | defaults.                                    |          | earlier pending until that reset ends. |                                  |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| SR-4  | A warm reset of both domains never reset the | serious  | A ``clk``-domain counter extends the   | passed: ``test=reset_cfg``       |
|       | AXI4-Lite slave, because the divider is      |          | ``cfg_clk`` domain's reset for four    |                                  |
|       | stopped while both resets are low and        |          | ``clk`` cycles after the divider       |                                  |
|       | ``cfg_clk`` has no edge in reset. A stale    |          | restarts.                              |                                  |
|       | ``cfg_bvalid`` remained.                     |          |                                        |                                  |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| IM-1  | The routed stop missed 833 ps by 112 ps at   | serious  | Each hop is registered at the          | passed: ``test=latency``,        |
|       | its ring input ports (run ring_stop-06b).    |          | receiving stop's boundary before its   | ``hop_latency_cycles`` 3, and    |
|       | Each port fanned out to the 24 entries of    |          | buffers, so a hop takes three cycles   | the routed stop's timing from    |
|       | its buffers and to their clock gate enables. |          | and the credit loop five. Depth 6      | run ring_stop-06e on (-13.5 ps   |
|       |                                              |          | still covers the loop.                 | at 833 ps and sign-off slack     |
|       |                                              |          |                                        | passed at 869.5 ps in run        |
|       |                                              |          |                                        | ring_stop-08)                    |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| IM-2  | ``test=fairness`` found that a link egress   | serious  | An egress input whose host response    | passed: ``test=fairness`` with   |
|       | input whose stop sent nothing kept earning   |          | port delivered no flit in the current  | measured shares                  |
|       | priority credit up to 255, so a link's lone  |          | and the previous weight window takes   |                                  |
|       | local vault took 3 of 4 grants for the first |          | weight 0 and earns no credit.          |                                  |
|       | 340 contested cycles.                        |          |                                        |                                  |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| CL-1  | The stop's outermost rails lay on its north  | serious  | The stop's rows end one row inside its | passed: the stop's and the top's |
|       | and south edges, half outside, with their    |          | north and south edges; every shape     | DRC and LVS in the clean make    |
|       | vias up to M5 23 nm past the outline, while  |          | lies inside the outline.               | signoff at 72bbccc; floorplan    |
|       | its abstract was clipped to the outline (run |          |                                        | check SRAM edge                  |
|       | ring_stop-08).                               |          |                                        |                                  |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| CL-2  | 275 of 288 ring input and output pins lay at | minor    | M5 straps on the M5 track pitch, and   | passed: floorplan checks, 288 of |
|       | different x, so hops between stacked stops   |          | each input placed with its output on   | 288 pairs at one x in the stop   |
|       | jogged in the channels.                      |          | tracks free at both edges.             | and 1,152 facing pairs at the    |
|       |                                              |          |                                        | top                              |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| CL-3  | The stop's M1 and M2 rail ends were supply   | serious  | The stop's supply pins are its M6      | passed: floorplan check supply   |
|       | pins too, and the top's IR check fed each    |          | straps alone.                          | pins; the top's IR check on run  |
|       | stop through one of them (VDD 2.17% in a     |          |                                        | ostracod_arb-08 (VDD 0.59%, VSS  |
|       | trial on run ostracod_arb-07).               |          |                                        | 0.73%)                           |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| CL-4  | Sign-off reads the slew of long wires up to  | serious  | Legs over stops driven by repeater     | passed: the electrical check of  |
|       | 1.8 times the flow's, because its extraction |          | cells at both ends, E0's legs split in | both whole runs in the clean     |
|       | hangs a wire's coupling on one end; long     |          | the channel between E1 and E2, W1's    | make signoff at 72bbccc (13 of   |
|       | legs over stops and the stop's scan enable   |          | vault input legs split half way; the   | 13 items each);                  |
|       | nets broke the 320 ps limit there.           |          | stop repairs slew 45% under the limit  | runs/correlation.rst             |
|       |                                              |          | on its global routes.                  |                                  |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| CL-5  | Hold repair on estimated wires before        | minor    | Hold is repaired on extracted routes   | passed: hold at FF in the flow   |
|       | routing added about 1,800 buffers a stop and |          | only, with the 5 ps margin.            | of runs ring_stop-11 and         |
|       | 6,300 at the top that the routed layout did  |          |                                        | ostracod_arb-08 (+5.1 and +5.0   |
|       | not need.                                    |          |                                        | ps); cell counts in the plan,    |
|       |                                              |          |                                        | section 13                       |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| CL-6  | A rebuilt stop kept its old GDS, since the   | serious  | The stop's GDS is merged on a content  | passed: the stop's LVS on run    |
|       | GDS rule took a DEF that no recipe of its    |          | stamp of its DEF, and the top's GDS    | ring_stop-12                     |
|       | own writes.                                  |          | follows it.                            |                                  |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| CL-7  | Sign-off read hold at the stops' vault       | serious  | The top's repair on extracted routes   | passed: slack in the top's whole |
|       | inputs 12.4 ps worse than the flow (-7.6 ps  |          | keeps 15 ps of hold beyond the         | run at 72bbccc (36 of 36 items)  |
|       | at FF, run ostracod_arb-09), from the slew   |          | uncertainty.                           |                                  |
|       | of the long clock wires to the stops' clk    |          |                                        |                                  |
|       | pins.                                        |          |                                        |                                  |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| CL-8  | make signoff from a clean checkout           | serious  | make signoff builds the top in a make  | passed: the clean build at       |
|       | synthesized the top before the stop's timing |          | of its own after the stop's.           | 72bbccc meets 869.5 ps in the    |
|       | view existed, with the stop as a black box,  |          |                                        | flow and in sign-off             |
|       | and the top missed 869.5 ps by 43.4 ps.      |          |                                        |                                  |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| EC-1  | The top's ECO rounds without a take-out step | serious  | A round takes out one base hold buffer | passed: slack in the top's       |
|       | left the W1 vault input vault3_req_ready to  |          | on each path still missing setup       | whole ECO sign-off on the final  |
|       | u_stop1 at -1.2 ps in sign-off at 833 ps:    |          | within 3 ps whose end has at least 30  | rounds                           |
|       | its path ran through four base hold buffers  |          | ps of hold at FF; hold repair after it | (runs/ostracod_arb/12_eco.rst,   |
|       | with 73 ps of hold at FF, and no size of     |          | puts a buffer back on any end left     | section 6.2); flow setup 0.0 ps  |
|       | them was faster.                             |          | short. The two taken out are listed    | and flat timing at 833 ps passed |
|       |                                              |          | under the ECO configuration's frozen   |                                  |
|       |                                              |          | except.                                |                                  |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| EC-2  | An ECO round's own routing moved a neighbour | minor    | Each round reads sign-off's extraction | passed: round 2 of the top's ECO |
|       | beside a 92 um M6 link leg, whose load rose  |          | of its own result, and a second round  | (run ostracod_arb-eco2, setup    |
|       | from 16.0 to 26.0 fF on sign-off's           |          | repairs what the first one's routing   | 0.0 ps in the flow on sign-off's |
|       | extraction, and made a -24.4 ps end.         |          | made.                                  | extraction)                      |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| EC-3  | A round that times SS and FF in one session  | minor    | The ECO's figures are taken one corner | passed: slack in the top's       |
|       | chose the port budgets' reference register   |          | a session, and the decision to stop    | whole ECO sign-off on the final  |
|       | at both corners, and read the top's last end |          | after round 2 rests on sign-off's      | rounds                           |
|       | at -0.0 ps where one corner alone read -0.5  |          | slack of the final round.              |                                  |
|       | ps and sign-off -1.2 ps.                     |          |                                        |                                  |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
| EC-4  | The stop's ECO timed its ring output ports   | minor    | No change: the ports are judged by     | passed: the stop's whole ECO     |
|       | short in the flow, where the flow counts an  |          | sign-off's slack                       | sign-off (run ring_stop-eco1s,   |
|       | output's budget from the reference           |          | (runs/correlation.rst, section 2.2),   | output ports +26.1 ps at SS)     |
|       | register's early arrival and sign-off from   |          | which the ECO's flow figures do not    |                                  |
|       | its late arrival.                            |          | replace.                               |                                  |
+-------+----------------------------------------------+----------+----------------------------------------+----------------------------------+
