.. ============================================================================
.. interface.rst  Ports, registers and behaviour of Ostracod-ARB
.. ============================================================================

====================================
Ostracod-ARB interface specification
====================================

1 Design
========

Ostracod-ARB is the quadrant arbiter and ring switch of a memory cube's logic die.
Four host links send 128-bit request flits into the top level, which maps each
address to one of sixteen vaults and passes the request to one of the two ring
stops of the link's quadrant. Eight ring stops form a bidirectional ring. Stop
``s`` serves vaults ``2s`` and ``2s+1`` and sits at ring position ``s``.
Responses return from the vaults over the ring to the stops of the link's
quadrant and leave by the link's response port.

The design has two levels.

======================  ================  =========================================
Level                   Module            Instances
======================  ================  =========================================
Partition               ``ring_stop``     ``u_stop0`` to ``u_stop7``
Top                     ``ostracod_arb``  1
======================  ================  =========================================

The parameter ``BUFFER_DEPTH`` of ``ring_stop`` sets the entries of each ring
input buffer per virtual channel. It may be set from 2 to 8. The plan gives its
value with the synthesis counts that chose it.

2 Clocks and resets
===================

2.1 Clocks
----------

The clocks are listed below. No clock is asynchronous to another.

===========  ===============================  =============  ==============
Clock        Source                           Base period    ECO period
===========  ===============================  =============  ==============
``clk``      port ``clk``                     869.5 ps       833 ps
``cfg_clk``  ``clk`` divided by 2 at the top  1739 ps        1666 ps
===========  ===============================  =============  ==============

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) the ``cfg_clk`` domain is
clocked by ``clk`` through the test clock mux, and every register shifts at
10 ns.

The divide-by-2 register toggles on every rising edge of ``clk``. ``cfg_clk``
rises on the edge where that register goes from 0 to 1. The output
``div_phase`` is a ``clk``-domain register that is 1 in the ``clk`` cycle that
ends on a rising edge of ``cfg_clk``. An AXI4-Lite master on a copy of
``cfg_clk`` derives its clock from ``clk`` and ``div_phase``.

2.2 Resets
----------

Both resets are synchronous and active low. ``rst_n`` resets the ``clk``
domain and ``cfg_rst_n`` resets the ``cfg_clk`` domain. Every register resets
synchronously, because the scan flops of the kit have no asynchronous reset.

``rst_n`` is registered twice before it acts. The first stage is at the top.
The second stage is in each stop and, for the top's own logic, at the top. The
``clk`` domain is *in reset* in every cycle in which the second stage holds
reset. Its registers take their reset values at the end of each such cycle, in
every stop and at the top in the same cycle. If ``rst_n`` is low at rising edge
``n`` of ``clk``, the domain is in reset in the cycle that starts at edge
``n+1``, and its registers hold their reset values from edge ``n+2``.

``cfg_rst_n`` is registered on ``clk`` and extended at the top (section 2.3),
then registered on ``cfg_clk``. The ``cfg_clk`` domain is in reset in every
``cfg_clk`` cycle in which that last register holds reset. ``cfg_rst_n`` is
the reset of the AXI4-Lite port, so the master holds its valids low while it
is low. The port's outputs are undefined until the ``cfg_clk`` domain has been
in reset once.

The minimum reset widths are one ``clk`` cycle for ``rst_n`` and two ``clk``
cycles for ``cfg_rst_n``. A shorter ``cfg_rst_n`` pulse may be missed.

2.3 Divider reset and warm reset
--------------------------------

The divide-by-2 register is held only from the second consecutive cycle in
which both first-stage resets are low, so either reset alone leaves
``cfg_clk`` running, and ``cfg_clk`` and ``div_phase`` may rise once more after
both resets arrive. While the divider is held, ``cfg_clk`` and ``div_phase``
stay low. A ``clk``-domain counter holds the ``cfg_clk`` domain's reset
request for four ``clk`` cycles after the divider restarts, so the ``cfg_clk``
domain sees rising edges in reset after a warm reset that pulls and releases
both resets together. The two resets may be released in either order at
power-up. The ``cfg_clk`` reset request passes a ``clk`` register that updates
once per ``cfg_clk`` cycle, so the ``cfg_clk`` domain enters and leaves reset
one to two ``clk`` cycles after its request.

2.4 One reset alone in mid-traffic
----------------------------------

The outcome of each reset taken alone is fixed below.

===================  =========================================================
Reset                Outcome
===================  =========================================================
``rst_n`` alone      Every link and vault port holds ready and valid low while
                     the ``clk`` domain is in reset. Every flit inside the
                     block is dropped, including one accepted by a port in
                     the cycle between the pin and the second stage.
                     Credits return to ``BUFFER_DEPTH``. All settings and
                     counters return to their defaults. The AXI4-Lite slave
                     holds ``cfg_awready``, ``cfg_wready`` and ``cfg_arready``
                     low while the ``clk`` domain is in reset. An access that it
                     accepted earlier stays pending and completes after the
                     reset ends, so a write accepted before the reset is applied
                     after it, and a read returns the value after the reset.
                     ``cfg_clk`` keeps running.
``cfg_rst_n`` alone  The AXI4-Lite port holds every ready and valid low while
                     the ``cfg_clk`` domain is in reset. A transaction in
                     progress is dropped without a response. A write whose
                     data the slave has already passed to the ``clk`` domain is
                     applied. Settings, counters and traffic are not affected.
===================  =========================================================

In the first cycle after a reset ends, every ready of that domain's ports is
1, and a transfer offered in that cycle is accepted.

3 Flits and fields
==================

Every flit is 128 bits. The block reads and writes only the fields below. Every
other bit passes unchanged from the port where it enters to the port where it
leaves.

==============  ==========  ====================================================
Field           Bits        Use
==============  ==========  ====================================================
address         [63:0]      request only, read by the link ingress
link            [127:126]   written with the link number on every request;
                            the vault copies it into its response; read on
                            every response to route it
==============  ==========  ====================================================

3.1 Address to vault
--------------------

The ingress of link ``L`` computes the table index
``index = (address >> shift) & 63``, where ``shift`` is the active interleave
shift (0 to 63, address bits above bit 63 read as 0), and takes the vault
``V = table[index]`` from the active interleave table of 64 entries of 4 bits.

3.2 Stop choice
---------------

Quadrant ``L`` holds stops ``2L`` and ``2L+1``. The ring distance between stops
``a`` and ``b`` is ``min((b-a) mod 8, (a-b) mod 8)``. A request of link ``L`` to
vault ``V`` goes to whichever stop of quadrant ``L`` is nearer to stop
``V >> 1``. A response of vault ``V`` to link ``L`` returns to that same stop.
The two stops of a quadrant are adjacent, so their distances always differ by
one, and no route is longer than three hops.

3.3 Ring fields
---------------

A flit on the ring carries the 2-bit virtual channel and a 9-bit route field
beside its 128 bits.

==========  ==========  =======================================================
Field       Bits        Use
==========  ==========  =======================================================
vc          [1]         class: 0 request, 1 response
vc          [0]         dateline: 0 before crossing, 1 after
route       [3:0]       destination: vault ``V`` for a request, stop number
                        (bit 3 = 0) for a response
route       [8:4]       source: ``16 + L`` for a request of link ``L``, ``V``
                        for a response of vault ``V``
==========  ==========  =======================================================

A request takes the shorter direction from the stop where it enters the ring;
``(dest - s) mod 8`` of 1 to 3 is clockwise and 5 to 7 is counter-clockwise.
A response takes the shorter direction the same way. A flit never changes
direction. The dateline lies on the hop from stop 7 to stop 0 (clockwise) and
from stop 0 to stop 7 (counter-clockwise). A flit leaves on virtual channel
``{class, 1}`` when its hop crosses the dateline and keeps its own dateline bit
otherwise. A flit enters the ring on ``{class, 0}``, except that a flit
injected at stop 7 going clockwise or at stop 0 going counter-clockwise leaves
on ``{class, 1}``, because its first hop crosses the dateline.

4 Ports of the top level
========================

The top level has the ports below (``L`` = 0 to 3, ``V`` = 0 to 15). Every
port is registered inside the block, except ``clk``, the resets and the scan
ports. The port budgets, counted from the mean clock arrival at the port
registers, are 50% of the ``clk`` period for the link ports, 40% for the vault
ports, ``div_phase`` and ``rst_n``, 45% of the ``cfg_clk`` period for the
AXI4-Lite ports, and 40% of 10 ns in scan shift. ``cfg_rst_n`` is sampled on
``clk`` and takes 45% of the ``clk`` period.

===================================  ===  =====  ====================================
Port                                 Dir  Width  Use
===================================  ===  =====  ====================================
``clk``                              in   1      main clock
``rst_n``                            in   1      ``clk`` domain reset, active low
``cfg_rst_n``                        in   1      ``cfg_clk`` domain reset, active low
``div_phase``                        out  1      ``cfg_clk`` phase, section 2.1
``linkL_req_valid``                  in   1      request handshake
``linkL_req_ready``                  out  1      request handshake
``linkL_req_flit``                   in   128    request flit
``linkL_rsp_valid``                  out  1      response handshake
``linkL_rsp_ready``                  in   1      response handshake
``linkL_rsp_flit``                   out  128    response flit
``vaultV_req_valid``                 out  1      request to vault ``V``
``vaultV_req_ready``                 in   1      request handshake
``vaultV_req_flit``                  out  128    request flit
``vaultV_rsp_valid``                 in   1      response from vault ``V``
``vaultV_rsp_ready``                 out  1      response handshake
``vaultV_rsp_flit``                  in   128    response flit
``cfg_aw*``, ``cfg_w*``, ``cfg_b*``  -    -      AXI4-Lite write channels
``cfg_ar*``, ``cfg_r*``              -    -      AXI4-Lite read channels
``test_mode``                        in   1      scan test mode
``scan_en``                          in   1      scan shift enable
``scan_in``                          in   16     scan chain inputs
``scan_out``                         out  16     scan chain outputs
===================================  ===  =====  ====================================

The AXI4-Lite ports are ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr[11:0]``,
``cfg_awprot[2:0]``, ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata[31:0]``,
``cfg_wstrb[3:0]``, ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp[1:0]``,
``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr[11:0]``, ``cfg_arprot[2:0]``,
``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata[31:0]`` and ``cfg_rresp[1:0]``.
``cfg_awprot`` and ``cfg_arprot`` are ignored.

Every valid/ready port transfers a flit in a cycle where both are 1. A valid
stays high with its flit unchanged until the transfer. Ready may fall at any
time. Every link and vault port sustains one flit per cycle when
``BUFFER_DEPTH`` is 6 or more, and ``BUFFER_DEPTH``/6 flits per cycle below
that.

5 Ports of the ring stop
========================

The ring stop has the ports below (``P`` = 0 or 1, ``D`` = ``cw`` or ``ccw``).

================================  =====  =====  ===============================================
Port                              Dir    Width  Use
================================  =====  =====  ===============================================
``clk``                           in     1      main clock
``rst_n``                         in     1      first-stage reset from the top, active low
``stop_id``                       in     3      ring position, tied at the top
``ctl_starve_threshold``          in     8      starvation threshold
``ctl_weight_window``             in     16     flow weight window in cycles
``ctl_lfsr_seed``                 in     16     lottery seed
``ctl_seed_load``                 in     1      one-cycle pulse after a seed write
``ring_D_in_valid``               in     1      flit from the upstream stop
``ring_D_in_vc``                  in     2      its virtual channel
``ring_D_in_route``               in     9      its route field
``ring_D_in_flit``                in     128    the flit
``ring_D_in_credit``              out    4      one pulse per freed entry, per virtual channel
``ring_D_out_valid``              out    1      flit to the downstream stop
``ring_D_out_vc``                 out    2      its virtual channel
``ring_D_out_route``              out    9      its route field
``ring_D_out_flit``               out    128    the flit
``ring_D_out_credit``             in     4      credit pulses from the downstream stop
``host_req_valid``                in     1      request from the link ingress
``host_req_ready``                out    1      request handshake
``host_req_vault``                in     4      destination vault
``host_req_flit``                 in     128    request flit with its link field set
``host_rsp_valid``                out    1      response to the link egress
``host_rsp_ready``                in     1      response handshake
``host_rsp_weight``               out    4      flow weight of the host response output
``host_rsp_flit``                 out    128    response flit
``vaultP_req_valid``              out    1      request to the stop's vault ``2s+P``
``vaultP_req_ready``              in     1      request handshake
``vaultP_req_flit``               out    128    request flit
``vaultP_rsp_valid``              in     1      response from vault ``2s+P``
``vaultP_rsp_ready``              out    1      response handshake
``vaultP_rsp_flit``               in     128    response flit
``test_mode``                     in     1      scan test mode
``scan_en``                       in     1      scan shift enable
``scan_in``                       in     4      scan chain inputs
``scan_out``                      out    4      scan chain outputs
================================  =====  =====  ===============================================

The stop registers each ``ctl_*`` input, so a change acts one cycle after it
arrives. In reset these registers take the reset values of the configuration
registers (section 8), so the window that follows the first one after a reset
is 1024 cycles long.

Clockwise runs from stop ``s`` to stop ``(s+1) mod 8``. At the top,
``ring_cw_out_*`` of stop ``s`` drives ``ring_cw_in_*`` of stop ``s+1``,
``ring_ccw_out_*`` of stop ``s`` drives ``ring_ccw_in_*`` of stop ``s-1``, and
each ``ring_D_in_credit`` drives the ``ring_D_out_credit`` of the stop that
feeds that input. The ring ports have no ready. A stop sends a flit only on a
virtual channel for which it holds a credit, and a receiving stop always has a
free entry for it.

``ring_D_in_credit[k]`` pulses for one cycle in the cycle after an entry of
virtual channel ``k`` of input ``D`` is freed. The upstream stop adds the credit
at the end of the cycle in which the pulse arrives. Each output virtual
channel starts with ``BUFFER_DEPTH`` credits.

A stop sends a flit on an output virtual channel only in a cycle that starts
with that channel's credit counter above zero. A credit pulse that arrives in
the cycle of a grant is counted with the grant at the end of that cycle and is
not used by that cycle's grant. In every cycle the credit counter, the flit in
the output register, the flit in the downstream boundary register, the
occupied entries of the downstream buffer and the credit pulse on its way back
add up to ``BUFFER_DEPTH`` for each virtual channel.

6 Ring stop operation
=====================

6.1 Queues
----------

The stop holds the queues below. All are first in, first out.

=======================  =====  ====================================================
Queue                    Count  Content
=======================  =====  ====================================================
Ring input buffer        8      ``BUFFER_DEPTH`` flop entries of 138 bits (flit,
                                route and a local-destination flag) per direction
                                and virtual channel, which the buffer implies
Host request FIFO        1      4 flop entries of 134 bits (flit, vault and the
                                two route bits looked up at the write)
Vault request queue      2      SRAM, 128 entries of 128 bits, one per vault
Vault response queue     2      SRAM, 128 entries of 128 bits, one per vault; these
                                are the ring injection queues
=======================  =====  ====================================================

Each SRAM queue is two ``fakeregfile_128x64`` macros side by side behind the
``sram_2p_128x128`` wrapper. A flop prefetch buffer of two entries holds the
queue's head. A flit written while the SRAM part is empty and the prefetch
buffer has room goes straight into the prefetch buffer (bypass). The 128
entries of a queue count every flit from its write register to its head, so
the SRAM part never overflows. Each vault request queue feeds its port
through a two-entry output stage, which its 128 entries do not count.

6.2 Outputs and their inputs
----------------------------

Each output has one allocator. An allocator input is one queue or one virtual
channel buffer.

=====================  ==================================================================
Output                 Inputs, in allocator index order
=====================  ==================================================================
ring cw out (0)        cw buffers vc 0, 1, 2, 3; host request FIFO; vault 0 and vault 1
                       response queues
ring ccw out (1)       ccw buffers vc 0, 1, 2, 3; host request FIFO; vault 0 and 1
                       response queues
vault 0 request (2)    cw request buffers vc 0, 1; ccw request buffers vc 0, 1; host
                       request FIFO
vault 1 request (3)    as vault 0
host response (4)      cw response buffers vc 2, 3; ccw response buffers vc 2, 3;
                       vault 0 and 1 response queues
=====================  ==================================================================

The number in parentheses is the allocator's index for its lottery seed. A
queue head requests exactly one output, given by its route. A flit from a
ring input buffer goes to a local vault request queue or host response output
when its destination is this stop, and otherwise to the ring output of its own
direction. The head of an input is *eligible* in a cycle when it requests the
output and the output can take it: for a ring output, the target output
virtual channel has a credit; for a vault request queue, the queue has a free
entry; for the host response output, its two-entry output stage has a free
entry.

6.3 Allocator
-------------

Every allocator grants at most one eligible input per cycle, from registered
state only, and the granted flit is written into the output register or queue
at the end of that cycle. The rules below apply in order.

1. *Uncontested.* If exactly one input is eligible, it is granted. Every other
   input whose flow weight is not zero earns priority credit equal to its flow
   weight.
2. *Starvation.* Otherwise, if an eligible input's starvation counter is above
   the threshold, the eligible input whose counter has stayed above it for the
   most cycles is granted. Inputs whose counters pass it in the same cycle are
   ordered round-robin in the first cycle in which they are above it, and keep
   that order.
3. *Round-robin.* Otherwise, if any eligible input is *fresh*, all eligible
   inputs are served round-robin. An input is fresh when it has a head flit in
   this cycle and had none in the previous cycle, so no draw was made for it.
   For an SRAM queue this includes a head that arrives from the SRAM's read
   data.
4. *Priority credit and lottery.* Otherwise the eligible inputs with the most
   priority credit contend, and the one with the highest lottery score wins.
   Equal scores go round-robin. The winner's credit falls by its flow weight
   and stops at zero.

An allocator grants in every cycle in which at least one input is eligible.
Eligibility is evaluated in the cycle of the grant from that cycle's registered
counters and queue heads, not one cycle ahead as the lottery score is, because
the previous cycle's grant may have taken the last credit. A starved input
that is not eligible is neither granted nor counted and does not hold the
output. While the threshold plus the number of inputs stays below 256, an
eligible input is granted at the latest in its (threshold + inputs)th eligible
cycle after its last grant.

Round-robin takes the first candidate at or after the pointer, in index order,
and moves the pointer to one past the winner. The pointer resets to 0 and
moves only on grants by rules 2 and 3, and on a rule 4 grant where another
contender has both the same credit and the same score. Under rule 1 every
input but the granted one adds its own flow weight to its credit. Under rule 4
the winner's credit falls by its flow weight, taken as 1 when it is 0. Rules 2
and 3 leave credit unchanged. An input that is not eligible keeps its
starvation counter.

The counters and amounts are below.

===================  =======  ==================================================
Item                 Width    Rule
===================  =======  ==================================================
Priority credit      8 bits   per input, adds saturate at 255, never below 0
Starvation counter   8 bits   per input, +1 in each cycle where the input is
                              eligible and not granted, 0 when granted,
                              saturates at 255. A threshold of 255 disables
                              forced grants.
Lottery score        8 bits   ``(r + 1) * w``, from the flow weight ``w`` (1
                              when 0) and a 4-bit draw ``r``, registered one
                              cycle ahead
LFSR                 16 bits  per allocator, x^16 + x^14 + x^13 + x^11 + 1,
                              shifting right with the new bit 15 equal to
                              ``lfsr[0]^lfsr[2]^lfsr[3]^lfsr[5]``, 16 steps
                              every cycle
===================  =======  ==================================================

The draw ``r`` of input ``i`` is nibble ``i`` of the LFSR state for ``i`` below
4, and nibble ``i - 4`` of the previous cycle's state otherwise. The LFSR loads
``seed ^ (stop_id << 13) ^ (index << 9)`` in reset and on ``ctl_seed_load``,
with ``16'h0001`` in place of a zero result, so it is never zero. A load writes
the same value into the previous cycle's state, so the draws of one cycle share
no bit except in the first cycle after a load, where input ``i + 4`` draws what
input ``i`` draws. The LFSR holds the loaded value in the first cycle after
reset and in the second cycle after a ``ctl_seed_load`` pulse. At the top,
the link egress allocators take ``stop_id`` 0 and index ``8 + L``.

The lottery follows the reference's product of draw and weight, not a draw
in proportion to weight. Two contenders of weights 1 and 3 that never earn
credit share grants about 15% to 85%.

6.4 Flow weight
---------------

An input's flow weight at an output is the number of distinct sources among
the flits that the input sent to that output in the current and the previous
weight window, saturating at 15. A window is ``ctl_weight_window`` cycles long;
a value of 0 is taken as 1. The first window ends in the first cycle after
reset. A grant in the last cycle of a window counts in that window. A new
``ctl_weight_window`` applies from the first window that starts after it
acts. An input that sent nothing in that time has weight
0 and earns no credit; when it contends it takes weight 1. Flits carry their
source in the route field (section 3.3), so a weight counts the sources merged
upstream. A grant in cycle ``t`` first counts in the weight used in cycle
``t + 2``. ``host_rsp_weight`` is the number of distinct sources among all flits
sent to the host response output in the same two windows, at least 1.

6.5 Latency without contention
------------------------------

A hop takes three cycles: grant into the output register, the wire into the
next stop's boundary register, then the write into its buffer. A flit granted
in cycle ``t`` is in the output register in cycle ``t + 1``, in the boundary
register in cycle ``t + 2`` and in the downstream buffer from cycle ``t + 3``.
Its entry is freed at the end of cycle ``t + 3`` at the earliest, the credit
pulse is on the wire in cycle ``t + 4``, and the upstream counter can use the
credit from cycle ``t + 5``, so the credit loop is five cycles. A depth of 6
covers it with one entry to spare, and a depth ``d`` below 5 gives ``d``/5
flits per cycle, above the ``d``/6 that the requirement asks. A flit that a
vault response port accepts in cycle ``t`` can be granted in cycle ``t + 2``,
so it is in the host response output stage or the ring output register from
cycle ``t + 3``. A flit granted to the host response output in cycle ``t`` is
presented at the host response port in cycle ``t + 1``. A request from a link port
to a vault of the link's own quadrant takes at most nine cycles from the cycle
in which the link port accepts it to the cycle in which the vault port
presents it.

7 Top level operation
=====================

7.1 Link ingress and egress
---------------------------

The ingress of link ``L`` registers each accepted request, writes ``L`` into
its link field, looks up its vault and passes it with the vault number to the
chosen stop's host request port. The egress of link ``L`` merges the host
response ports of stops ``2L`` and ``2L+1`` with a two-input allocator of the
same design, whose input 0 is the host response port of stop ``2L`` and input
1 that of stop ``2L+1``, whose flow weights are the stops' ``host_rsp_weight``,
taken as
0 for an input whose host response port delivered no flit in the current and
the previous weight window, so that an idle input earns no credit, as in
section 6.4. Each egress times its own weight windows from
``WEIGHT_WINDOW``.

7.2 Ordering
------------

The route depends only on the link and the vault, and every buffer and queue
is first in, first out. Requests from one link to one vault therefore reach the
vault in the order in which the link port accepted them, and responses from
one vault to one link reach the link in the order in which the vault port
accepted them. Flits of different links or of different vaults have no order.

The ring has two virtual channels per class and direction, split at the
dateline, and no route crosses the dateline twice, so flits of one class and
direction never wait in a cycle of buffers. The ring cannot deadlock while
every vault request port and link response port accepts eventually. A vault
request port that holds ready low stops requests only. Once its queue is full,
requests to it wait in the ring request channels and host request FIFOs on
their route, and requests to other vaults behind them there wait too.
Responses travel in channels and queues of their own, so every response
reaches its link while any vault holds ready low.

Where requests meet, the order is as follows.

============================================  ====================================
Meeting point                                 Outcome
============================================  ====================================
Requests of several links at one vault        order free; each link's own order kept
Requests and responses on one ring link       independent virtual channels
Responses of several vaults at one link       order free; each vault's own order kept
Requests steered before and after a commit    order free between the two groups
Requests behind a request to a stalled vault  the later ones wait, each flow's
                                              order kept
============================================  ====================================

7.3 Interleave commit
---------------------

Writes to the interleave shift and table go to a shadow copy. A write of 1 to
bit 0 of ``COMMIT`` copies the whole shadow copy into the active copy in one
``clk`` cycle, so traffic never sees a partly written table. The active table
follows the active shift by one ``clk`` cycle, in step with the lookup
pipeline, so each request sees either the whole old mapping or the whole new
one. Every request accepted after ``cfg_bvalid`` of the ``COMMIT`` write rises
uses the new mapping. Requests steered before the commit may reach a vault
after requests steered after it.

8 Registers
===========

The AXI4-Lite slave runs on ``cfg_clk`` and holds at most one write and one
read. Its readies are registers and are 1 while it is idle, so the write
address and the write data are each accepted on their own handshake.
``cfg_awready`` and ``cfg_wready`` stay low from their handshake until the
write response handshake, and ``cfg_arready`` from its handshake until the
read data handshake. A write and a read held together run write first. A
write is held once both its address and its data are accepted. Address bits
[1:0] are ignored.

Each access acts once, in the first ``clk`` cycle of a ``cfg_clk`` cycle. A
write takes effect, and a read samples its register, in the first ``clk`` cycle
of the ``cfg_clk`` cycle before ``cfg_bvalid`` or ``cfg_rvalid`` rises. A
``clk``-domain reset that falls between the acceptance and that cycle delays
the access until after the reset. A reset in or after the cycle where
``cfg_bvalid`` rises returns the register to its default. Every register below
is a ``clk``-domain register. Byte strobes apply to every writable field. Bits
outside a field read 0 and ignore writes. An address outside the map reads 0
and returns ``SLVERR`` (2'b10); every other access returns ``OKAY``.

=============  =====================  ======  ==========  ==========================================
Address        Name                   Access  Reset       Content
=============  =====================  ======  ==========  ==========================================
0x000          ``INTERLEAVE_SHIFT``   RW      6           [5:0] shadow shift
0x004          ``COMMIT``             WO      0           [0] 1 copies the shadow copy, reads 0
0x008          ``STARVE_THRESHOLD``   RW      32          [7:0] starvation threshold
0x00C          ``WEIGHT_WINDOW``      RW      1024        [15:0] window in cycles
0x010          ``LFSR_SEED``          RW      0xACE1      [15:0] lottery seed, every write reloads
                                                          every LFSR, whatever its strobes
0x020 + 4L     ``LINK_FLITS[L]``      RO      0           [31:0] requests accepted at link ``L``,
                                                          wrapping
0x100 + 4i     ``INTERLEAVE[i]``      RW      i mod 16    [3:0] shadow table entry ``i``, ``i`` = 0
                                                          to 63
=============  =====================  ======  ==========  ==========================================

The active shift and table reset to the same values as the shadow copy. A
read of the table or shift returns the shadow copy. ``LINK_FLITS`` counts
from a registered accept pulse, so a count lags its handshake by one cycle.

9 Scan and test
===============

In ``func`` mode ``test_mode`` and ``scan_en`` are 0. Every register is a scan
flop. The top's chain ``c`` (0 to 15) runs from ``scan_in[c]`` through chains
``2(c mod 2)`` and ``2(c mod 2) + 1`` of stop ``c >> 1``, then through a share
of the top's own flops, to ``scan_out[c]``. The top's flops follow the stops'
chains, so every stop's first scan input is a top-level port, as in the RTL. Every clock gate has
its test enable driven by ``scan_en`` or ``test_mode``.
