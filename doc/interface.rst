======================
Wiarton-ECE interfaces
======================

The block has seven valid/ready streams in the core_clk domain, a 64-bit ring in the ring_clk domain,
and clock, reset, test and identity pins. A stream transfers one beat at a rising core_clk edge at
which both valid and ready are high. The sender must keep valid high and the payload stable from the
cycle it raises valid until the transfer. The block's own valid and ready outputs come from registers
at the die edge, gated only by the domain's reset, and never depend on the other side's signals in the
same cycle.

While a clock domain is in reset (its reset pin low, or its synchronized reset still asserted) every
valid and ready output of that domain is low.


Ports
=====

Clocks, resets and test
-----------------------

============  ====  =====  ===================================================================
port          dir   width  description
============  ====  =====  ===================================================================
core_clk      in    1      core clock, 0.943 ns
ring_clk      in    1      ring clock, 10 ns, asynchronous to core_clk
core_rst_n    in    1      core domain reset, asynchronous assert, active low
ring_rst_n    in    1      ring domain reset, asynchronous assert, active low
test_mode     in    1      1 in scan shift, 0 in functional use
scan_en       in    1      1 in scan shift, 0 in functional use
scan_in       in    16     scan chain inputs, chain k on bit k
scan_out      out   16     scan chain outputs, 0 until scan is inserted
ring_id       in    8      this instance's ring address, static
============  ====  =====  ===================================================================

Host eviction (host_ev, west)
-----------------------------

==============  ====  =====  ==============================================================
port            dir   width  description
==============  ====  =====  ==============================================================
host_ev_valid   in    1
host_ev_ready   out   1
host_ev_data    in    256    page beat, byte lane j in bits [8j+7:8j]
host_ev_last    in    1      1 on beat 127 of the page and only there
host_ev_key     in    40     page key, sampled on beat 0
host_ev_place   in    4      placement entry, sampled on beat 0
host_ev_tag     in    16     tag returned in the completion, sampled on beat 0
==============  ====  =====  ==============================================================

Host completion (host_cp, west)
-------------------------------

==============  ====  =====  ==============================================================
port            dir   width  description
==============  ====  =====  ==============================================================
host_cp_valid   out   1
host_cp_ready   in    1
host_cp_tag     out   16     tag of the eviction or read
host_cp_read    out   1      1 for a read page, 0 for an eviction
host_cp_error   out   1      1 when the page ended in error
==============  ====  =====  ==============================================================

Host read request (host_rq, west)
---------------------------------

==============  ====  =====  ==============================================================
port            dir   width  description
==============  ====  =====  ==============================================================
host_rq_valid   in    1
host_rq_ready   out   1
host_rq_addr    in    64     host address of the 4 KB page, any value, no alignment needed
host_rq_key     in    40     page key
host_rq_place   in    4      placement entry
host_rq_tag     in    16     tag returned with every read beat and in the completion
==============  ====  =====  ==============================================================

Host read data (host_rd, west)
------------------------------

==============  ====  =====  ==============================================================
port            dir   width  description
==============  ====  =====  ==============================================================
host_rd_valid   out   1
host_rd_ready   in    1
host_rd_data    out   256    page beat
host_rd_addr    out   64     host_rq_addr + split * 512 + beat * 32, modulo 2^64
host_rd_tag     out   16     tag of the read
==============  ====  =====  ==============================================================

Network transmit (net_tx, east)
-------------------------------

==============  ====  =====  ==============================================================
port            dir   width  description
==============  ====  =====  ==============================================================
net_tx_valid    out   1
net_tx_ready    in    1
net_tx_data     out   256    packet beat
net_tx_node     out   8      destination node
net_tx_key      out   40     page key
net_tx_split    out   4      0 to 7 data, 8 = P, 9 = Q
net_tx_last     out   1      1 on beat 15 of a packet
==============  ====  =====  ==============================================================

Network command (net_cmd, east)
-------------------------------

===============  ====  =====  =============================================================
port             dir   width  description
===============  ====  =====  =============================================================
net_cmd_valid    out   1
net_cmd_ready    in    1
net_cmd_cancel   out   1      0 for a read command, 1 for a cancel
net_cmd_node     out   8      node that holds the split
net_cmd_key      out   40     page key
net_cmd_split    out   4      split, 0 to 9
net_cmd_slot     out   5      slot that the response must name
===============  ====  =====  =============================================================

Network receive (net_rx, east)
------------------------------

===============  ====  =====  =============================================================
port             dir   width  description
===============  ====  =====  =============================================================
net_rx_valid     in    1
net_rx_ready     out   1
net_rx_data      in    256    packet beat
net_rx_slot      in    5      slot of the read command, read on a response's first beat
net_rx_split     in    4      split of the read command, read on a response's first beat
net_rx_status    in    2      0 packet, 1 cancelled, 2 failed, 3 taken as failed
net_rx_last      in    1      last beat of a packet
===============  ====  =====  =============================================================

Ring (north)
------------

===============  ====  =====  =============================================================
port             dir   width  description
===============  ====  =====  =============================================================
ring_in_valid    in    1      ring_clk domain, no back-pressure
ring_in_data     in    64     flit
ring_out_valid   out   1      ring_clk domain
ring_out_data    out   64     flit
===============  ====  =====  =============================================================


Eviction protocol
=================

A page is 128 beats on host_ev. Beat b of the page is beat b[3:0] of data split b[6:4]. Key, place and
tag are sampled on beat 0, and the placement entry is read once, when beat 0 is accepted. The page keeps
that copy of the entry for all its packets.

- A page needs one of eight contexts, so host_ev_ready stays low at beat 0 while eight pages have had
  their beat 0 accepted and their completion not yet offered on host_cp. It may also be low at any beat,
  beat 0 included.
- Data split i goes to node entry[i] as split i, P as split 8 to entry[8] and Q as split 9 to entry[9].
- Every net_tx beat carries node, key and split. A packet is 16 beats in beat order, with net_tx_last on
  beat 15 only.
- Beats of different packets may interleave on net_tx. A packet's own beats keep their order.
- Data beats have priority on net_tx. The choice is made inside the block when a beat is issued: a
  data beat that has been accepted on host_ev and is waiting goes first, and a parity beat goes when no
  data beat waits, or at once when every context is either receiving a page or still holds parity to
  send. Issued beats reach net_tx in order up to seven beats later, so at the pins a parity beat may
  leave while a data beat waits at host_ev. A context sends all of P before Q.
- Parity packets leave in the order in which the pages' beats 0 were accepted. No parity beat of a page
  goes out while an older page with a valid entry has not finished its Q packet.
- The completion {tag, read = 0, error = 0} is offered no earlier than the cycle after the edge at
  which the last beat of the Q packet was accepted on net_tx. The context returns to the pool in the
  cycle after the completion is offered.

Special cases
-------------

- A page whose placement entry is not valid still takes a context and is consumed (all 128 beats are
  accepted). No beat goes out on net_tx, and the completion {tag, read = 0, error = 1} is offered no
  earlier than the cycle after the edge at which the 128th beat was accepted.
- If host_ev_last is not 1 on beat 127, or is 1 on an earlier beat, the page still ends after
  128 beats by count. All ten packets go out as for a good page, EV_FRAMING_ERRORS counts the page once,
  and its completion, offered after Q as usual, has error = 1. A host_ev_last on an earlier beat has no
  other effect.


Read protocol
=============

Request and commands
--------------------

host_rq is accepted only when one of the 32 slots is free. host_rq_ready may also be low while the block
issues commands, cancels or completion records of other reads, and it may stay low for as long as
completion records wait for host_cp_ready, while the commands of requests already accepted wait too.
The block also takes no request up while a response's first beat that net_rx has taken waits inside
the block (see Stray responses and packet length), which lasts for as long as host_rd holds back
pass-through beats. When the request's placement entry is valid, the slot is allocated, its two metadata words are written
and ten read commands follow on net_cmd: cancel = 0, splits 0 to 9 in that order, node = entry[split],
with the request's slot and key. When the entry is not valid, no slot is used, no command is sent, and
the completion {tag, read = 1, error = 1} is offered when the block takes the request up, with no fixed
latency.

The node of every command and cancel is read from the placement table when that command is formed. The
entry's valid bit is checked when the block takes the request up, not when host_rq accepts it.

Responses
---------

The network must answer every read command with exactly one response, and a cancel with none. It
ignores a cancel for a read that it has already answered, and sends a cancelled status only for a read
that received a cancel. A response is one of:

- a packet: 16 beats of status 0, in beat order, with net_rx_last on beat 15,
- a status: one beat of status 1 (cancelled), 2 (failed) or 3 (taken as failed), whose last is not
  checked.

Packets never interleave beat by beat. Slot, split and status are read on the first beat of a response
only. The beats after it belong to the packet until its last, whatever their status, slot and split.

Out of reset, net_rx_ready is low only within 16 cycles after a cycle in which host_rd_valid is high and
host_rd_ready low, and after one-beat status-0 responses (see Stray responses and packet length).

Admission and close
-------------------

A packet is admitted at its first beat when all of these hold:

- the response is a packet (status 0),
- the slot is allocated and open (neither closed nor failed),
- the split has not answered before,
- fewer than eight splits of the page are admitted.

Admission counts at the packet's first beat, so the eighth admission closes the page before that
packet's length is known. The block then sends a cancel (cancel = 1) for every split that, when the
cancel is issued, has neither answered nor been admitted. A split that answers between the close and
the issue of its cancel gets no cancel. The block judges a first beat some cycles after net_rx accepts
it, and a cancel can wait behind other commands, so a cancel may be offered on net_cmd after its split
has answered at the pins, also after the page has ended and its slot has been freed, but always before
the next read command for that slot. The network ignores such a cancel (see Responses). Responses after
the close are dropped whole, and they still count as the split's answer. A status of any kind answers
its split without admitting it.

Cancels of a slot follow all ten of its read commands on net_cmd, and a close or failure does not stop
the read commands that remain. Every read gets at most one cancel.

A split counts as answered at the first beat of its response. A slot can therefore be freed while the
rest of a dropped packet of its old page is still arriving, and those beats stay dropped.

Admitted data packets (splits 0 to 7) pass straight to host_rd, each beat with
host_rd_addr = host_rq_addr + split * 512 + beat * 32 and the request's tag. Admitted P and Q packets
are folded only. When the eighth admitted packet has ended with its last on beat 15, the page is
complete, and the missing data splits (at most two) are rebuilt and sent on host_rd with the same
address rule.

The completion {tag, read = 1, error = 0} is offered (host_cp_valid high with its tag) no earlier than
the cycle after the edge at which the page's last host_rd beat was accepted. The slot is freed when all
ten splits have answered and the completion has been accepted on host_cp.

Rebuilt beats
-------------

A rebuilt beat of a page is offered on host_rd only after the last beat of the page's eighth admitted
packet, with net_rx_last on beat 15, has been accepted on net_rx. Every rebuilt beat of a complete page
is offered exactly once and before the page's completion. Their order is free in these ways:

- within a page, in any order of split and of beat, also within one split,
- between pages, whatever the order of their requests and of their closes.

The rebuilt beats of two pages never interleave. After the first rebuilt beat of a page has been
accepted on host_rd, no rebuilt beat of another page is offered before the last one of that page.

The block rebuilds a page either by hand-off, taking the syndromes of the closing packet as it folds
them, or by reading them back after the close (*Wiarton-ECE specification*, section Solver). The two
ways differ at the ports only in timing. For a page handed off, the ports show:

=======================  ==================================================  =====================================
closing packet           host_rd                                             host_cp
=======================  ==================================================  =====================================
last on beat 15          a data packet's 16 beats, then the rebuilt beats    {tag, read = 1, error = 0} after the
                         as above                                            page's last host_rd beat
short (early last)       a data packet's beats up to its last, no rebuilt    {tag, read = 1, error = 1} after every
                         beat                                                admitted beat of the page
long (no last on 15)     a data packet's beats 0 to 15, no rebuilt beat      {tag, read = 1, error = 1} after every
                                                                             admitted beat, possibly while the rest
                                                                             of the packet still arrives
core reset               no further beat of the page                         none
=======================  ==================================================  =====================================

Failure
-------

A page fails when three of its splits have answered without admission before eight are admitted (its
admitted plus outstanding splits fall below eight), or on a length error of one of its admitted packets
(or of a one-beat status-0 response that would have been admitted). A failed page admits nothing more.
If it was open, the block sends a cancel for every split still
outstanding. A page that fails after its close, because its closing packet has the wrong length, sends
no further cancels, since the close has already sent them. The completion {tag, read = 1, error = 1} is
offered only after host_rd has accepted every beat already admitted for the page. A long packet fails
its page at its beat 15, so the completion may be offered while the rest of that packet is still
arriving. No host_rd beat of a page ever follows its completion, failed or not. A failed page never
sends a rebuilt beat, also when its closing packet fails it after the block has begun to rebuild it.
Passed data beats of a failed page may have reached host_rd before the completion, and the host must
discard them.

Stray responses and packet length
---------------------------------

A response whose first beat names a slot that is not allocated, a split above 9, or a split that has
already answered is stray. It is dropped whole, it does not count as an answer, and RX_STRAY_RESPONSES
counts it once.

A first beat is judged against its slot as the slot was in the cycle in which net_rx took it, also
when the beat then waits inside the block while host_rd holds back pass-through beats. A read request
that host_rq accepts in that cycle or later never owns the slot for it, and a read whose first read
command was offered on net_cmd before that cycle always does. Between the two, either can hold.

A packet whose last comes before beat 15 is short. A packet with no last on beat 15 is long. Every
packet of status 0 is checked, whether admitted, dropped or stray, and each wrong-length packet counts
once in RX_PROTOCOL_ERRORS. A one-beat status-0 response (first beat with last) is a short packet.

- The early-last beat of a short packet gets no bank access and its write-back is suppressed.
- Beats after beat 15 of a long packet get no bank access and are dropped until its last.
- Every beat of an admitted data packet up to its last, or up to beat 15 of a long packet, still goes
  to host_rd.
- If the packet was admitted, or is a one-beat status-0 response that would have been admitted, its page
  fails. An admitted packet has counted as an admission at its first beat, so a closing packet of wrong
  length fails a page that is already closed.
- A one-beat status-0 response on an open page is handled like a short admitted packet for host_rd. Its
  beat goes to host_rd if the split is a data split, but it does not count toward the eight admissions.
- A wrong-length packet that is dropped (a late packet of a closed page, or a stray) changes no page.

net_rx_ready may be low for one cycle within the five cycles after any one-beat status-0 response, and
a stream of responses loses at most one cycle for each.


Completions
===========

host_cp carries one record for every eviction page and every read request: {tag, read, error}. The block
does not interpret tags. The order of completions of different pages is free, and so is the order
between read and eviction completions. A read's completion is offered only
after the last host_rd beat of that read has been accepted at the pins.


Ring
====

Flit
----

============  =======================================================================
bits          field
============  =======================================================================
[63:56]       destination ring id
[55:48]       source ring id
[47:45]       opcode
[44:32]       register address, 13 bits
[31:0]        data
============  =======================================================================

============  ==============  ===============================================================
opcode        kind            meaning
============  ==============  ===============================================================
1             request         read
2             request         write, data in [31:0]
4             response        ok, read data in [31:0], 0 for a write
5             response        busy, a request was already pending
6             response        error, the core domain is in reset
7             response        bad address
0, 3          none            ignored
============  ==============  ===============================================================

A response has the request's source as its destination, ring_id as its source and the request's
register address in [44:32]. Its data is the register value in an ok response to a read and 0 in every
other response. Flits whose destination is not ring_id, or whose opcode is not a request, are ignored
and get no response.

Register map
------------

==========================  ======  ==============================================================
address                     access  contents
==========================  ======  ==============================================================
0x000 + e * 16 + n          R/W     node n (0 to 9) of placement entry e (0 to 15). Write: [7:0],
                                    other bits ignored. Read: [7:0] node, [8] written bit, both 0
                                    until the node is written after a core reset.
0x000 + e * 16 + n          none    n = 10 to 15: bad address
0x100 ENTRY_VALID           R       [15:0] valid bit of each entry
0x101 STATUS                R, RC   [0] 1 when the core domain has been reset since the last read
0x102 RX_PROTOCOL_ERRORS    R       16-bit saturating count of wrong-length packets
0x103 RX_STRAY_RESPONSES    R       16-bit saturating count of stray responses
0x104 EV_FRAMING_ERRORS     R       16-bit saturating count of badly framed eviction pages
0x105 RD_SPLITS_FAILED      R       B1 only: [31:0] count of failed split responses, modulo 2^32
0x106 RD_PAGES_FAILED       R       B1 only: [31:0] count of failed read completions, modulo 2^32
other                       none    bad address, also for a write to 0x100 to 0x104 (0x106 in B1)
==========================  ======  ==============================================================

Unused bits read as 0. The three 16-bit counters count an event when the block judges it, which for a
response can be some cycles after net_rx accepted its first beat while host_rd holds back pass-through
beats. A core reset clears the three counters and every written bit, and sets STATUS[0].
A write of a node number sets that node's written bit, and an entry is valid only when all ten of its
written bits are set. In A0 and B0, 0x105 and 0x106 are bad addresses like the rest of the map above
0x104.

Read statistics (revision B1)
-----------------------------

Revision B1 adds two 32-bit counts, so that software can watch the health of the nodes behind one
instance. Both wrap from 0xFFFFFFFF to 0 and never saturate, so software takes the difference of two
reads. A core reset clears both at every core_clk edge at which the core domain is in reset, and a
ring reset leaves them as they are.

RD_SPLITS_FAILED counts responses of status 2 (failed) or 3 (taken as failed). A response counts once,
at the core_clk edge at which its first beat is accepted on net_rx (net_rx_valid and net_rx_ready
high), whatever the state of its slot:

- a status for an open page counts, also when it fails the page,
- a status after its page has closed or failed counts,
- a stray status (free slot, split above 9, or a split that has already answered) counts, and is also
  counted in RX_STRAY_RESPONSES,
- a beat of status 2 or 3 inside a packet is not a response, because status is read on the first beat
  only, and does not count,
- net_rx_ready is low while the core domain is in reset, so no status is accepted then and none counts.
  A status that was accepted before the reset has counted, and the reset clears it with the rest.

Packets of status 0, cancelled statuses and rebuilt pages never count. With ten healthy nodes
RD_SPLITS_FAILED stays 0.

RD_PAGES_FAILED counts read completions with error. A completion counts once, at the core_clk edge at
which it is accepted on host_cp (host_cp_valid and host_cp_ready high) with host_cp_read = 1 and
host_cp_error = 1. Every cause counts: three splits lost, a packet of wrong length, and a read whose
placement entry is not valid. Eviction completions never count. A page that ends without a completion
(a core reset while it is in flight) does not count.

A ring read of either register returns the count as it stood at one core_clk edge, the edge at which
the core side performs the access. All 32 bits come from that edge, so a count that changes while the
read is in flight reads as its value before or after the change, never a mix of the two. The response
carries the count in data [31:0].

Ring protocol
-------------

- The block answers every request addressed to it with exactly one response flit, within 16 ring_clk
  cycles of the request.
- A request is pending until the ring_clk edge that launches its response on ring_out. A request
  sampled at that edge is served as if none were pending.
- The ring master keeps at most one request outstanding per instance. A request that arrives while one
  is pending is answered busy and is not performed. The pending request still gets its own
  response, which may follow the busy one.
- A request that arrives while the core domain is in reset is answered with error and not performed.
- A bad address is answered by the ring side without the core handshake.
- Busy, bad address and error answers are launched on ring_out at the ring_clk edge after the one that
  samples the request, or one edge later when another answer takes that edge.
- When more than one immediate answer applies, busy wins over bad address, and bad address over
  error.
- When an immediate answer and the final answer of the pending request fall in the same ring cycle, the
  final answer goes out first and the immediate one follows in the next cycle.
- A register write takes effect before its ok response leaves.


Requests that meet
==================

=========================================  =================================================================
case                                       outcome
=========================================  =================================================================
Table write while pages use the entry      An eviction page uses the entry as it was when its beat 0 was
                                           accepted. A read forms each command and cancel from the entry as
                                           it is at that moment, so a write in the middle of a read may send
                                           later commands or cancels to the new node. Software must not
                                           write an entry while pages that use it are in flight.
Cancel against a late packet               The split still gets exactly one response, either its packet
                                           (dropped whole, counted as its answer) or a cancelled status.
                                           Which one is up to the network.
A split that answers twice                 The second response is stray: dropped whole, counted in
                                           RX_STRAY_RESPONSES, not an answer, also when the slot is freed
                                           and taken by a new read while the duplicate waits inside the
                                           block. A duplicate that arrives once the slot belongs to a new
                                           read (see Stray responses and packet length) is taken for the
                                           new page, which is why the network must answer exactly once.
Short or long packet                       Counted in RX_PROTOCOL_ERRORS. Fails its page if admitted (see
                                           Stray responses and packet length). The next packet is taken as
                                           a new response and is not disturbed.
Response for a free slot                   Stray, as above.
A split answers after the close but        It gets no cancel if the block has judged its first beat by
before its cancel is issued                then. A cancel that follows the answer at the pins is ignored
                                           by the network (see Admission and close). A split that
                                           answered before the close never gets one.
Closing packet of wrong length             The page was closed at its first beat and has sent its cancels.
                                           It then fails, sends no further cancels, and ends with an error
                                           completion.
Slot freed while a dropped packet of its   The rest of that packet stays dropped, also when the slot is
old page is still arriving                 allocated again in the meantime.
Eighth admission and a third loss          The page ends by whichever comes first at the first beats, in
                                           arrival order. Packets never interleave, so the two never meet
                                           in one cycle.
Read and eviction completions              Both use host_cp. Their order is free.
Read or eviction of a key being evicted    Not checked by the block. The host must not read or re-evict a
                                           key before that eviction's completion.
Two reads of one key                       Independent slots, each served in full.
Read beats of different pages              Beats of different reads interleave on host_rd. Each carries its
                                           own address and tag. Within a page, pass-through beats keep their
                                           packet's beat order, and the order between splits is free.
Pass-through and rebuilt beats             Pass-through beats go first. Rebuilt beats use host_rd cycles
                                           that pass-through beats leave free. The choice is made inside
                                           the block, so up to four rebuilt beats already past it may
                                           reach host_rd ahead of a pass-through beat that waits.
No free slot                               host_rq_ready stays low until a slot is freed.
No free context                            host_ev_ready stays low at beat 0 until a context is freed.
Ring request while one is pending          Answered busy (see Ring protocol), not performed.
Ring request during a core reset           Answered error, not performed.
Core reset during a ring transfer          The pending request is answered with error once the ring side
                                           sees the reset, or ok if its acknowledge came first. A write
                                           may or may not have reached the table, and the core reset clears
                                           every written bit in any case.
Ring reset during a ring transfer          The pending request gets no response. A write that had crossed
                                           to the core side may or may not take effect. Flits during the
                                           ring reset get no response.
Counter increment and counter read         The read returns the count before or after the increment.
                                           This holds for all 32 bits of RD_SPLITS_FAILED and
                                           RD_PAGES_FAILED (B1).
Failed status that is also stray (B1)      Counted in both RX_STRAY_RESPONSES and RD_SPLITS_FAILED.
Core reset and a STATUS read               The first ok response to a STATUS read after a core reset shows
                                           [0] = 1.
=========================================  =================================================================


Resets at the ports
===================

- Every core_clk port's valid and ready output is low while the core domain is in reset.
  Pages and reads in flight end without a completion. The network side must drop its outstanding reads
  with the same reset.
- ring_out_valid is low while the ring domain is in reset, and ring_in is ignored then. A flit at the
  first or second rising ring_clk edge after ring_rst_n rises gets no response, and a flit at the third
  edge or later is answered.
- A stream may transfer in the first cycle in which its ready is high again after a reset. In A0 and
  B0, net_rx also takes a beat that is held valid in the cycle after the core reset ends, while
  net_rx_ready is still low, and takes it again when ready rises. B1 takes it once.
- Entries of the placement table are invalid after a core reset until software loads them again.

Every output is known (0 or 1) once its domain has left reset, except the payload outputs in the table
below. These have no defined value while their valid is low and may be unknown in simulation then, for
example from a reset until the first beat. The receiver must not use them in those cycles. The host_cp
fields, net_tx_last and ring_out_data are always known.

==========================================================================  ==========================
outputs                                                                     undefined while
==========================================================================  ==========================
host_rd_data, host_rd_addr, host_rd_tag                                     host_rd_valid is low
net_tx_data, net_tx_node, net_tx_key, net_tx_split                          net_tx_valid is low
net_cmd_cancel, net_cmd_node, net_cmd_key, net_cmd_split, net_cmd_slot      net_cmd_valid is low
==========================================================================  ==========================

The minimum length of each reset is given in *Wiarton-ECE specification*, section Resets.
