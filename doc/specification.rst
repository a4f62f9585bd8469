=========================
Wiarton-ECE specification
=========================

Wiarton-ECE is the erasure-coding engine of the far-memory NIC. On eviction it takes a 4 KB page from
the host DMA engine, cuts it into eight 512-byte data splits, adds two parity splits and sends the ten
split packets to ten nodes named by a placement table. On a read it collects the returning splits,
passes the data splits to the host as they arrive, closes the page at the eighth arrival and rebuilds
up to two missing data splits. The NIC carries two instances, one per 200 Gb/s port.

The block is one flat level, ``ece``, in ASAP7, with no hardened partition inside it, so flat timing
across a hierarchy does not apply: sign-off times the whole netlist at once. The core clock runs at
1.06 GHz (0.943 ns) at SS (0.63 V, 100 C). It has 13 SRAM macros. The first estimate of about 50,000
cells predates the rebuild buffer, which now holds 64 beats in about 17,300 flops. The planned size is
about 89,000 cells, as synthesis counted with the 64-beat buffer and the hand-off (88,865 cells and
32,126 registers, run S4). Before that change the count was 86,770 cells and 23,093 registers, so
the change adds 2,095 cells and 9,033 registers. The buffer's entries are written through clock gates
of their own and need no load multiplexer. With a multiplexer in front of every buffer flop the same
RTL gave 121,158 cells (run S3). Sign-off passes synthesis up to 1.5 times the planned 89,000 cells, a bar of 133,500. Ports, the
register map and the protocol rules that a testbench checks are given in
*Wiarton-ECE interfaces*.


Code
====

We use the RAID-6 form of the systematic RS(10,8) code over GF(2^8). The field polynomial is
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and the generator is alpha = 0x02. Every byte lane is independent.
Byte lane j of a 256-bit beat is ``data[8j+7:8j]``, for j = 0 to 31.

For data splits D0 to D7, the two parity splits are:

- P = D0 ^ D1 ^ ... ^ D7, the plain XOR row
- Q = alpha^0 * D0 ^ alpha^1 * D1 ^ ... ^ alpha^7 * D7

Multiplication by alpha is a left shift by one bit, followed by an XOR with 0x1D when bit 7 falls out
(2 * 9F = 13E, which reduces to 23). The parity splits are structural redundancy in the sense of
*Design of Dependable Computing Systems*, chapter 8, section 8.3.1, since with every node working they
carry nothing that the data splits lack. A node that does not answer is an omission failure (chapter 3,
section 3.1.2) at a known position, so the read side corrects erasures and never has to locate an
error. The code is the active redundancy of chapter 6, section 6.4.2, which detects an error and then
corrects it.

Syndromes
---------

The read side folds every admitted split into two syndromes per byte, row by row:

=============  ==================  ==================
split          S0 receives         S1 receives
=============  ==================  ==================
data i (0-7)   the beat            alpha^i * beat
P (8)          the beat            nothing
Q (9)          nothing             the beat
=============  ==================  ==================

Over all ten splits both syndromes are zero. With eight splits folded, S0 and S1 hold only the
contributions of the two splits that are missing.

Solver coefficients
-------------------

A page always ends with exactly two splits missing, because the eighth admission closes it. The solver
gives the lower-numbered missing data split x as Dx = a * S0 ^ b * S1. In the data-data case the second
split y is then Dy = S0 ^ Dx.

======================  ================================  ===========================
missing                 a                                 b
======================  ================================  ===========================
data x, data y (x < y)  alpha^y / (alpha^x ^ alpha^y)     1 / (alpha^x ^ alpha^y)
data x, P               0                                 alpha^-x
data x, Q               1                                 0
P, Q                    nothing to rebuild
======================  ================================  ===========================

For two data splits, a depends only on y - x. The coefficients in hexadecimal are:

==============  ====  ====  ====  ====  ====  ====  ====
y - x           1     2     3     4     5     6     7
==============  ====  ====  ====  ====  ====  ====  ====
a               F5    A6    9C    73    EC    5E    55
==============  ====  ====  ====  ====  ====  ====  ====

=====  ====  ====  ====  ====  ====  ====  ====
b      y=1   y=2   y=3   y=4   y=5   y=6   y=7
=====  ====  ====  ====  ====  ====  ====  ====
x=0    F4    A7    9D    72    ED    5F    54
x=1          7A    DD    C0    39    F8    A1
x=2                3D    E0    60    92    7C
x=3                      90    70    30    49
x=4                            48    38    18
x=5                                  24    1C
x=6                                        12
=====  ====  ====  ====  ====  ====  ====  ====

For data x with P missing, b = alpha^-x is 01, 8E, 47, AD, D8, 6C, 36 and 1B for x = 0 to 7.

Worked example
--------------

We take byte lane 0 of one beat with D0 to D7 = 4B 9F 03 E2 5D 71 C8 26.

- alpha^i * Di = 4B 23 0C 43 B9 86 70 EA, so Q = 82 and P = F7.
- Splits 2 and 5 are lost. Folding the other six data splits, P and Q gives S0 = 72 and S1 = 8A.
- For x = 2 and y = 5 the table gives a = 9C and b = 60. Then a * S0 = AE and b * S1 = AD.
- D2 = AE ^ AD = 03 and D5 = S0 ^ D2 = 71, which are the bytes that were sent.

With D3 and P lost instead, S1 = 43 and D3 = AD * 43 = E2.


Units
=====

================  ================  ======================  ==========================  ==============
unit              module            clock                   place                       registers (S4)
================  ================  ======================  ==========================  ==============
host port         ``host_port``     core_clk                west strip                  1,632
network port      ``net_port``      core_clk                east strip                  2,547
encode            ``enc_acc``       core_clk                north macro row             2,317
decode            ``dec_acc``       core_clk                south macro row             792
solver            ``solver``        core_clk                decode slice channels       21,366
slot tracker      ``slot_tracker``  core_clk                centre band, east half      1,755
ring interface    ``ring_if``       ring_clk and core_clk   north-west corner           1,711
================  ================  ======================  ==========================  ==============

The register counts are those of the synthesized netlist of run S4, in which registers keep their
unit's name. Of the solver's, 17,272 are the rebuild buffer. The reset synchronizers and pin reset
stages hold the other 6.

Every unit has a clock gate of its own, built from the kit's integrated clock gate behind the
``clock_gate`` wrapper. ``host_port`` has two, one for the eviction input and the completion output in
the north half of the west edge and one for the read request input and the read data output in the
south half. A gate is clocked a whole subtree ahead of its registers, and its enable comes from a pin
valid, so the shorter subtree of each half leaves that enable its setup time (layout L26). The
rebuild buffer has a gate for each half entry in each decode slice (256 in all), on the ungated core
clock, so that its flops need no load multiplexer. Its enable is held high while the unit is in reset, because every flop outside
the reset synchronizers resets synchronously and needs clock edges to do so. SRAMs sit behind
``sram_dec``, ``sram_enc`` and ``sram_meta``, and synchronizers behind ``sync_2ff`` and ``reset_sync``.

The parameter LANES sets the number of GF byte lanes, and a 256-bit beat takes 32/LANES cycles in every
datapath. Only LANES = 32 is built, because the throughput targets (160 cycles a page on eviction, one
beat a cycle on read return) need it. LANES = 16 is an accepted option of the requirements at 256
cycles a page and one beat every two cycles. It would save lanes but not the rebuild buffer, so it
would not bring the block near the first estimate. It is not built and has not been simulated.

Port formatters
---------------

``host_port`` and ``net_port`` register every port bit at the die edge, inputs and outputs, and present
internal valid/ready streams with the same fields as the ports. The host side has about 300 ps inside
the block for 512 port bits (see Timing budgets), so ``host_port`` adds one or two pipeline stages that
carry the data across the centre band to the macros. ``host_port`` also merges the read and eviction
completions onto host_cp. The order between the two kinds is free.

Encode
------

The first beat of a page carries key, placement entry and tag. The page takes one of eight encode
contexts and snapshots its placement entry into the context at that beat. Data beats pass on to
``net_port`` unchanged, data split i to node entry[i]. At the same time ``enc_acc`` folds each beat into
row {context, beat[3:1]} of bank beat[0]:

- split 0 writes P = D and Q = D without reading,
- splits 1 to 7 read both words and write P ^ D and Q ^ alpha^i * D back in the next cycle.

======  ==============================================================================================
cycle   action
======  ==============================================================================================
t       A beat at the head of the input buffer is issued when egress grants it. Split 0 writes its
        row, splits 1 to 7 read it, and alpha^i * D is formed and registered.
t + 1   The fold stage writes the new P and Q words back into the same row.
t + 2   The beat, with node, key and split, enters the egress register toward ``net_port``.
======  ==============================================================================================

The loop itself is the read data, the bank multiplexer and one XOR, since the product alpha^i * D is
ready in a register. After the last data beat the context holds P and Q. It sends P as split 8 to
entry[8] and then Q as split 9 to entry[9]. A parity beat is read from its bank at t, and its read data
enters the egress register at t + 2.

``enc_acc`` also arbitrates egress, since it owns the bank schedule. Data beats go first. Parity beats
go out when no data beat is ready, or at once when every context is either receiving a page or still
holds parity that has not gone out, and contexts send parity oldest first. A parity read never lands
on a bank in its write-back cycle. ``enc_acc`` issues a beat to ``net_port`` only against a credit of
the egress queue there, so that queue never overflows and the fold pipeline never stalls.

The completion record is raised when the last beat of the Q packet has been accepted on net_tx. The
context returns to the pool in the cycle after its record is offered on host_cp. A page whose
entry is not valid still takes a context, sends nothing, and raises its record after its 128th beat.

On an idle block with every ready high, the eviction path has these exact latencies, on which an
integrator can rely:

=============================================  ==============================================  ======
from the edge at which                         to the edge at which                            cycles
=============================================  ==============================================  ======
beat 0 of a page is accepted on host_ev        the page's first net_tx beat is accepted        6
the page's last Q beat is accepted on net_tx   host_cp_valid of its completion is first high   5
=============================================  ==============================================  ======

With back-pressure or other pages in flight only the bounds of *Wiarton-ECE interfaces*, section
Eviction protocol, hold. We measured both figures on the RTL with a probe of the testbench, and the
testbench's evict run checks them (run fn5).

Decode and slot tracker
-----------------------

``slot_tracker`` takes read requests, allocates one of 32 slots, writes the two metadata words and
issues ten read commands. It holds every slot's state in flops: allocated, closed, failed, the ten
answered bits, the ten admitted bits with their count, and the count of splits that answered without
admission. At the first beat of every response it decides admission, and it issues the cancels that a
close or a failure calls for. The admission, close and failure rules are those of *Wiarton-ECE
interfaces*, section Read protocol. One engine in the tracker serves allocations with their ten
commands, cancels, completion records and rebuild offers, with records ahead of rebuilds. A page
that the solver has taken by hand-off (see Solver) is never offered again. Any other completed page
with a data split missing goes to the solver's offer register straight from its last write-back, and
the engine fills that register only while it is empty, so it never waits for the solver. The tracker tells ``host_port`` how
many slots are certainly free, and ``host_port`` takes a request at host_rq only while a slot is left for
it. A slot is freed when ``host_port`` reports that its completion has been accepted on host_cp.

A read request takes the lowest-numbered slot that was free in the cycle before the tracker takes
it. A slot counts as free three or four cycles after its completion is accepted on host_cp. While a
slot is free, host_rq_ready is high within 64 cycles unless the tracker is issuing the commands,
cancels, records or rebuild offers of other reads, or a first beat waits as below. The free-slot choice and the credit that
``host_port`` reads follow a release one and two edges of the tracker's gated clock later, so the
clock gate stays enabled for two edges after every release. Without that, a release into an idle
block left the credit at 0, so host_rq was never taken again after all 32 slots had been in use.

The tracker judges a first beat when it takes the beat from ``net_port``, which can be many cycles
after net_rx took it while host_rd holds back pass-through beats. Allocation would change the slot
state in between, so a response for a free slot, or a duplicate of an answered split whose slot was
freed, would be judged against the new read. ``net_port`` therefore frames the packets at its input
buffer's input and output, as the tracker does, and counts the first beats between the two. While
that count is not zero the tracker takes no request, so every first beat is judged against the owner
that its slot had when net_rx took it. A release still goes on, since a response for a free slot is
stray too. When host_rd is ready, a first beat stays in the buffer for one cycle, and an allocation
waits at most that cycle. Read return is not held, so it keeps one beat per cycle.

The read pipeline counts from the cycle t in which a beat is accepted from ``net_port``:

======  ==============================================================================================
cycle   action
======  ==============================================================================================
t       ``slot_tracker`` decides admission from the header. The first beat of a packet, data or
        parity, reads metadata row {slot, 0} (host address), and row {slot, 1} (tag) is read in the
        next cycle.
t + 1   ``dec_acc`` holds the beat and issues the bank read of row {slot, beat[3:1]} in bank beat[0].
t + 2   The folded word is written back into the same row, or goes to the solver for a page handed
        off. A data beat enters the solver's pass-through queue with its host address and tag.
======  ==============================================================================================

The first admitted packet of a page writes its rows without reading. The seven that follow read at
t + 1 and write back at t + 2. The S1 contribution (alpha^i * beat for data split i, the beat itself for
Q) is selected by the beat's split ahead of the loop, as on the encode side, and parity beats are folded
only. The pass-through queue has four entries, and net_rx_ready is low only when that queue could
overflow, which host_rd back-pressure alone can cause. The one exception is a stall after a one-beat
status-0 response, whose tag read must keep the metadata port for a second cycle (*Wiarton-ECE
interfaces*, section Stray responses and packet length).

Solver
------

The solver rebuilds the missing data splits of complete pages and merges the rebuilt beats with the
pass-through beats on host_rd. It holds up to four pages, each in a context of its own (slot, host
address, tag and the count of beats still to send), and their rebuilt beats in the rebuild buffer. A
page reaches the solver in one of two ways. It is handed off while its closing packet arrives, or, if
the solver cannot take it then, it is offered once its closing packet has been written back.

Every page is rebuilt row by row. A row holds S0 and S1 of one beat position, and the solver gives
the rebuilt beats at that position (Dx, and Dy in the data-data case) two cycles after it has the
row's syndromes. The product stage multiplies by the coefficients of the page, which travel with the
row, so the rows of two pages may follow each other in the pipeline without a gap.

Hand-off
^^^^^^^^

At the first beat of the closing packet the tracker registers the two missing splits. In the next
cycle, in which beat 0 reads its row, it offers the page for hand-off when a data split is missing.
The solver takes the page when all of these hold:

- no rows of another page are still to be read, and no other page is handed off,
- a context is free,
- the buffer has room for 32 beats beyond every beat that it holds or that is on its way to it.

Each beat of a page that is taken reads and folds its row as usual. Its write-back is suppressed, and
the fold's write data, which holds the final S0 and S1 of that beat position, is captured by the
solver at the edge at which it would have been written. The tap sits on the write data after the XOR
and leads to a multiplexer in front of the solver's syndrome register, so the read-modify-write loop
is still the read data, the bank multiplexer and one XOR. The page needs none of the solver's 16 row
reads, and the tracker never offers it again.

=================  ==========================  ===================================================
signal             cycle                       meaning
=================  ==========================  ===================================================
handoff_valid      t + 1 of beat 0             offer of the closing packet's page, registered
handoff_ready      every cycle                 the solver can take a page by hand-off, registered
access_handoff     t + 1 of each beat          the beat of a page taken skips its write-back
handoff_row        t + 2 of each beat          the syndrome data holds the folded word of the beat
handoff_close      t + 2 of the deciding beat  the closing packet has ended or failed
handoff_good       with handoff_close          it ended with its last on beat 15
=================  ==========================  ===================================================

A page that is taken by hand-off keeps its rebuilt beats held in the buffer until its closing packet
has ended. If the packet's last comes on beat 15, the held beats are released in the cycle after
the write-back slot of beat 15 (t + 3 of that beat). If the packet is short or long, the page fails
as *Wiarton-ECE interfaces*, section Failure, describes. The solver then drops the held beats,
including a row still in its pipeline, and frees the context, and the error completion takes the
pass-through queue as for any other failed page. No held beat is ever popped, so none reaches
host_rd. A core reset empties every context and the whole buffer, held beats included.

A P or Q packet can close a page and be handed off like a data packet, and none of its beats goes to
host_rd. A one-beat status-0 response is never admitted, so it closes no page and raises no hand-off
offer. The context of a handed-off page takes the host address and tag that the closing packet's first
beat reads from the metadata at t and t + 1, as the first beat of every packet does.

Two rules keep a held page the newest in the buffer. The solver takes no rebuild offer from the take
of a hand-off until that page's held beats are released or dropped. Both of its readies,
handoff_ready and rebuild_ready, are loaded from its next state, which counts a page that it takes at
the same edge.

Rebuild offer
^^^^^^^^^^^^^

A page that is not handed off writes back its closing packet. When its eighth admitted packet has
written back and a data split is missing, ``slot_tracker`` offers the page to ``solver``, naming the
first missing data split x and the second missing split (data y, P or Q). The solver reads the 16
rows of the slot, asking ``dec_acc`` for a row of bank 0 or bank 1. A read is granted only in a
cycle in which that bank has no fold read and no write-back, so the solver never stalls net_rx. It
reads a row only when the buffer has room for that row's beats, counting rows still in flight.

The offer register is loaded without regard to the hand-off, so a rebuild offer and a hand-off can
both find the solver ready in the same cycle. The hand-off is taken, because its page cannot wait,
and rebuild_ready is low in that cycle, so the offer stays in its register until the solver is free
again. An offer waits for at most one such hand-off. Once a hand-off has been taken ahead of it, the
solver takes no further hand-off until it has taken the offer, and pages that close meanwhile fall
back to the offer. Pages that wait for the offer register are offered lowest slot first. No bound on
the time from a page's close to its completion is specified. The workload run reports the mean and the
longest of these times in each sustained phase.

Rebuild buffer
^^^^^^^^^^^^^^

The buffer has 32 entries of two beats, 64 beats or 16,384 data bits of flops, and 17,216 flops with
each beat's low address bits. When a page has lost only one data split, two rows share an entry, so a
page takes 16 entries with two data splits missing and 8 with one. The buffer counts released and held
entries apart, and only released entries leave it. Nothing else is written while a page is held, so a
held page is always the newest in the buffer and is dropped by moving the write pointer back. The head
entry is chosen by a one-hot select of the 32 into a head register, so the read multiplexer ends at a
register and not on the way to host_rd.

Pass-through beats have priority on host_rd, and rebuilt beats take the cycles that they leave free.
Rebuilt beats leave the buffer one page after another, in the order in which the solver took the
pages. The solver logic of lanes 8m to 8m+7 sits in the channel of decode slice m. The buffer's
pointers and counts run on the solver's gated clock, and its entries on gates of their own. A write
comes only from a product register, which keeps the solver's gate enabled in that cycle. The
placer spreads the entries over the band between the decode and encode macros and the area east of
the last decode slice, near the solver lanes.
Holding the whole buffer in the west part of that band, next to host_rd, was tried and failed
(record *Layout of the 64-beat rebuild buffer*).

A read's completion record is raised only after host_rd has accepted the page's last beat on the
internal stream. ``host_port`` holds a record on host_cp while a read beat it has taken is still
waiting for host_rd_ready, so no record passes its page's last beat at the pins.

Ring interface
--------------

``ring_if`` answers ring requests and holds the placement table, the counters and the status register
in the core domain. The ring side (ring_clk) decodes each flit addressed to the instance and answers
busy, error or bad address itself. A read or write of a core register crosses by a four-phase
request/acknowledge handshake with two-stage synchronizers in both directions. The request's address,
data and direction are held stable from the rise of the request until the acknowledge has been seen,
and read data returns as held data with the acknowledge. The raw core reset also crosses, through a
synchronizer into ring_clk, so that the ring side answers error during a core reset and aborts a
pending request. No other signal crosses between the clocks.

The placement table holds 16 entries of ten 8-bit node numbers (1,280 flops), and every node number
has a written bit (160 flops). It leaves ``ring_if`` as flat vectors, ``table_node[1279:0]``, where
node n of entry e sits at bits [(e*10+n)*8 +: 8], and ``table_valid[15:0]``. An entry is valid when
all ten of its written bits are set. Counter increments reach ``ring_if`` as one-cycle pulses.


Memories
========

==================  ===================  =====  ==============================================
use                 macro                count  organisation
==================  ===================  =====  ==============================================
decode syndromes    fakeram_256x128      8      2 banks of 4, bank = beat[0],
                                                row = {slot, beat[3:1]}
encode parity       fakeram7_64x256      4      2 banks of 2 (P and Q), bank = beat[0],
                                                row = {context, beat[3:1]}
page metadata       fakeregfile_64x64    1      rows {slot, 0} and {slot, 1}
==================  ===================  =====  ==============================================

The sizes follow from the pages in flight. 32 slots x 16 beats x 512 syndrome bits fill the eight
decode macros (8 x 256 x 128 = 262,144 bits), and 8 contexts x 16 beats x 512 parity bits fill the four
encode macros (4 x 64 x 256 = 65,536 bits).

Word layouts
------------

- Decode macro m of a bank holds lanes 8m to 8m+7. Bits [63:0] are S0 and bits [127:64] are S1, with
  lane 8m+k in byte k of each half.
- Encode bank b holds the P word of a row in one macro and the Q word in the other, all 32 lanes in
  beat order (lane j in bits [8j+7:8j]).
- Metadata row {slot, 0} holds the 64-bit host address of the page. Row {slot, 1} holds
  {4'b0, key[39:0], place[3:0], tag[15:0]}. Both rows are written when the slot is allocated.

Macro behaviour
---------------

At a rising clock with the chip enable high, a macro writes if write is high and registers the old word
of the address on its read data, which is valid in the next cycle and held until the next read. Without
the chip enable the read data holds. The metadata macro has a registered read port and a write port of
its own, with the write mask held at all ones. Every wrapper holds the chip enables low while scan_en
is high.

The kit ships the 64x256 macro as an empty stub and the 64x64 register file with a model of the wrong
ports, so all three macros have models of our own in ``models/``. The three Liberty views are
typical-only. Macro timing therefore carries a 10% derate, and every figure in this document that rests
on macro timing is an estimate.


Bank schedule
=============

The read-modify-write loop has no pipeline flop. A read writes back in the cycle after it is issued,
on the same bank, well inside the five cycles that the requirements allow. A bank is busy for the two
cycles of a beat. Consecutive beats alternate banks inside a packet and across packet boundaries, since
beat 15 is on bank 1 and the next beat 0 on bank 0, so one beat per cycle needs no stall, also after a
one-beat status. Should placed timing show that the loop cannot close in one cycle, the write-back moves
two cycles later and a per-bank reservation table stalls the input on a port conflict. That fallback
is not built.

Packets arrive contiguous, so two beats of one row come at least 16 beats apart and a row is never read
while its own write-back is pending. The loop needs no forwarding. An assertion in each accumulator
checks this.

Decode access budget
--------------------

Each packet has eight beats in each bank. Per page and bank:

======================================  =========
access                                  cycles
======================================  =========
first admitted packet, writes           8
seven packets, read and write back      112
solver reads                            8
total                                   128
======================================  =========

A page handed off to the solver needs no solver reads, and its closing packet reads without writing
back, so it uses 112 cycles of each bank. The write-back cycles that it leaves free fall while the
solver is held by that page and serve only net_rx.

A write-only beat leaves its bank free in the following cycle, a status beat leaves one free cycle on
each bank, and a dropped packet leaves 16 on each bank. At one net_rx beat per cycle this gives three
cases:

=================================  ============  ==================  =============  ===========
case                               net_rx beats  free bank cycles    host_rd beats  spare bank
                                   per page      per bank            per page       cycles
=================================  ============  ==================  =============  ===========
all ten returned, two dropped      160           8 + 2 x 16 = 40     128            32
two data nodes down (two failed)   130           8 + 2 = 10          128            2
cancels take effect                130           8 + 2 = 10          128            2
=================================  ============  ==================  =============  ===========

In the last two cases each bank has 2 spare accesses in 130 cycles, so the solver must use exactly the
free cycles that the next page's first packet and statuses leave. host_rd has only the cycles in which
net_rx carries parity or status beats. With two data splits missing, six data packets pass 96 beats,
which leaves 34 host_rd cycles for 32 rebuilt beats. With one data split and one parity split missing,
112 beats pass and 18 cycles are left for 16. The rebuilt beats of a page are read during the first
packet of a later page, whose beats pass to host_rd in the same cycles. They must therefore wait for
that page's parity packets, and the buffer must hold a whole page's rebuilt beats, 2 x 16 = 32. We
give it 64 beats and four contexts, so that a page can still be handed off or read while an earlier
page's beats wait for host_rd. With 32 beats and two contexts the bench's workload run measured 1.053
and 1.069 cycles a beat with cancels and with two data nodes down (run RR0), and 1.000 and 1.031 with
64 beats, four contexts and the hand-off (run RR3a, on a copy of the tree), as the record *Read return
with cancels and two data nodes down* gives.

Encode access budget
--------------------

Per page and bank, with P and Q accessed together:

======================================  =========
access                                  cycles
======================================  =========
split 0, writes                         8
splits 1 to 7, read and write back      112
parity reads (8 for P, 8 for Q)         16
total                                   136 of 160
======================================  =========

Parity beats are read only in cycles in which no data beat is folded, which the egress priority gives.


Throughput
==========

One 256-bit beat per core_clk cycle is 256 bits / 0.943 ns = 271 Gb/s on each stream.

- Eviction takes 128 beats in and 160 beats out, so it is egress-bound at 160 cycles a page
  (150.9 ns, or 217 Gb/s of page data). host_ev is stalled for 32 cycles a page in steady state.
- Read return takes one net_rx beat per cycle with net_rx_valid and host_rd_ready held high, in all three
  cases of the decode budget. That is 217 Gb/s of page data when all ten splits return, and 267 Gb/s
  when two splits are missing.

Every net_tx beat carries its whole header (node, key, split) as sideband and never as an extra beat,
so beats of different packets may interleave at any LANES value. At LANES = 32 in steady eviction
every context is busy, so an older page's parity starts as soon as it is ready, also inside a data
packet of the next page. At LANES = 16 parity beats would fill the idle egress cycles and a page would
take 256 cycles.

Measured figures
----------------

The testbench workload run prints four throughput figures, each on a line of its own that starts
with ``FIGURE``:

==================================  ================================================  ==========
figure                              case                                              goal
==================================  ================================================  ==========
``evict_cycles_per_page``           eviction, net_tx always ready                     160
``read_cycles_per_beat``            all ten splits return                             1.000
``read_cycles_per_beat_cancel``     two splits held until cancelled                   1.000
``read_cycles_per_beat_two_down``   two data nodes down                               1.000
==================================  ================================================  ==========

The eviction figure is the number of cycles in which host_ev accepts 16 pages in steady eviction,
after the first 14 pages, divided by 16.

The three read figures are sustained rates in cycles per accepted net_rx beat, measured alike. Each
case has a phase of its own that starts with the block idle and queues 240 reads, with host_rq
offered and host_rd_ready high in every cycle. Completions are counted on host_cp:

- Warm-up, the first 64 completions. From idle the first 32 reads take every slot at once and their
  pages close at about the same time, and the 32 reads that take the freed slots start within the
  same short span. After two turns of the slots the completions are spread as in steady operation.
- Window, the next 128 completions, which is four more turns of the slots. That is about 16,600
  cycles with two splits missing and 20,500 with all ten returned, so the three printed decimals
  resolve a loss of about eight cycles.
- Supply, 64 + 128 + 32 + 16 = 240 reads. Up to 32 reads hold slots when the window closes, and 16
  more keep the request queue from running dry.

The request supply must never run dry inside the window, because cycles with nothing left to offer
would be charged to the block. The testbench fails the run, and prints no figure, when its request
queue empties before the window has closed.

The same run first measures each read case from idle, over the 10th to the 40th completion of a
64-read phase. There the supply runs out at about the 32nd completion, so these figures include the
drain of the block. They are printed as notes (``read_cycles_per_beat_from_idle`` and so on) and
have no goal.


Testbench
=========

The testbench is self-checking and is written from this specification and *Wiarton-ECE interfaces*.
A reference model holds the code, the page contents, the read protocol of each page and the packets
that each eviction must send. The testbench drives every port at set or random rates, and it checks:

- every net_tx beat against the page, with its node, split and last,
- every host_rd beat, passed or rebuilt, by address, tag and data, exactly once and before its
  page's completion, and that the rebuilt beats of two pages never interleave,
- every host_cp record, with its error bit, after the beats that it follows,
- the read commands, cancels and slot choices on net_cmd,
- the registers and the placement table through the ring.

The network model answers each read command by a plan for its split: a good packet, a failure status,
a packet of any length, a duplicate, or a response that is held until its cancel. A response can also
be held behind a gate that the test opens, or until a named response has ended some cycles before.
With these a test decides when each page closes and what the solver holds at that moment.

=================  ===========================================================================
run                content
=================  ===========================================================================
workload           the four throughput figures, with no idle net_tx cycle in steady eviction,
                   and traffic of every kind for power
evict              the latencies of one page on an idle block, eviction at full rate and with
                   random handshakes, framing errors, a table entry rewritten under a page, data
                   before parity, eight held completions
read               every missing pair, at once and one page at a time, cancels, wrapping
                   addresses, slot choice and release, and each slot freed alone
failures           failure statuses before and after the close, with held splits
protocol           wrong lengths, duplicates, strays, a hand-off on an idle block, closing packets
                   back to back, a rebuild offer 0 to 22 cycles ahead of a hand-off and among a
                   stream of closing packets, and a stray for a free slot that waits behind
                   host_rd while a new read takes that slot
core_reset         core resets in traffic and at eight points of a handed-off closing packet
ring_reset         ring resets with a register write in flight
reset_min          both resets at their minimum length from a random start
ring               registers, bad addresses, busy answers, and the whole table, once more after
                   a core reset with complement values
table              pages before the table is loaded
backpressure       random handshakes, receivers that wait for valid, and all four solver contexts
                   busy with the rebuild buffer full while host_rd is held low
protocol_model     the read model's counterexample, closing packets of 1 to 20 beats on an idle
                   solver, behind another page's rebuilt beats and with a full buffer, and
                   seventy drops of a held page before pages that need the whole buffer, and
                   a slot reused while the tail of a long packet of its old page arrives, and a
                   duplicate that waits behind host_rd while its slot is freed and taken again
=================  ===========================================================================

The testbench never looks inside the block, so whether a page was handed off is inferred from the
time of its rebuilt beats. These reach host_rd during parity traffic that leaves no free bank cycle
only after a hand-off. The protocol runs fail a page that closes on an idle block with an empty
buffer and is not handed off, and a rebuild offer that more than two later pages pass, since an
offer waits for at most one hand-off. Elsewhere they only note which way a page took. The documents give no bound from a
good close to the completion, so the workload run reports the mean and the longest of these times
without judging them. After a one-beat status-0 response the testbench allows net_rx_ready to be low
in any cycle of the next eight, which is looser than the rule of *Wiarton-ECE interfaces*, section Stray
responses and packet length.


Clocks and modes
================

=========  ==================================  ===========  ==================
clock      func                                shift        source
=========  ==================================  ===========  ==================
core_clk   0.943 ns (1.06 GHz)                 10 ns        north edge pin
ring_clk   10 ns (100 MHz), asynchronous       10 ns        north edge pin
=========  ==================================  ===========  ==================

The modes are ``func`` and ``shift``. In shift, scan_en and test_mode are both 1 by case analysis, and
the tester drives both clocks. The two clocks are asynchronous in func, and only the ring handshake and
the synchronized core reset cross between them.

The core clock enters at the centre of the north edge and is driven to a root buffer at the core
centre, then balanced to four quadrants. Each unit's clock gate sits near its registers, and the
accumulators' gates sit at the head of their slice channels in the centre band. Clock nets are routed
on M4 to M7, mostly on M5 and M6. The tree is built to 35 ps of estimated slew at SS, and the sign-off
command holds the slew at every clock pin of a register or macro under 60 ps. The constraints set no
max transition on clock paths, so no check of our own reads the slew at the other pins of the tree.
The ring clock has its own small tree in the north-west corner.

The tree builder balances gated branches only coarsely. After the tree is built the flow measures each
gate's subtree latency and pads the faster gate outputs, and lifts a late port register one or two
levels up its tree, until the port registers sit within 30 ps of the mean arrival at SS and FF.
The port registers are those that any port other than the clocks, the raw resets, scan_en and
test_mode reaches; the first and last register of each scan chain count among them, since sign-off
times their scan paths in the functional mode too. Every port buffer is kept out of timing repair.

The macros are clocked from a tap about 50 ps ahead of the registers that drive them. Their 50 ps hold
requirement is then met without buffer chains, for about 50 ps less setup on register-to-macro paths.
Inside the read-modify-write loop both ends use the early tap, so the loop is unaffected.


Resets
======

core_rst_n and ring_rst_n are asynchronous, active-low inputs. Each passes through a two-stage reset
synchronizer in its own domain, which asserts at once and releases on the second rising clock edge
after the pin rises. Every other flop takes the synchronized reset (``core_reset_n`` or
``ring_reset_n``) synchronously, because the kit's scan flops have no asynchronous reset. The
synchronizer output is bypassed to the pin when test_mode is 1. The bypass is built from instantiated
kit cells (an AO22 and an inverter), because synthesis merged a written AND-OR into one gate whose
consensus term let the raw pin through while test_mode was 0.

The ready and valid pins of each core port group (west and east) are held low by a reset stage of
their own, a flop that is placed beside the port registers. It asserts at once with core_rst_n and loads
the synchronized core reset, so the pins are released exactly one cycle after the units. The pins
therefore rise no earlier than the logic behind them can accept or offer a transfer.

While a domain is in reset, that is while its pin is low or its synchronized reset is still asserted,
every ready and valid output of that domain is low, so no port accepts or offers a transfer. After a
reset of the minimum length, the control fields of the streams (last, cancel, read, error and the
completion tag) are known in a four-state simulation as well. Data fields and scan_out may stay unknown
until their first transfer or shift.

Core reset alone
----------------

- Every context, slot and rebuild buffer entry is emptied. Pages and reads in flight end without a
  completion, and their remaining beats are never offered.
- Every written bit of the placement table is cleared, so all 16 entries are invalid until software
  loads them again. A core reset in the middle of a table load leaves the entry invalid.
- The three error counters are cleared and STATUS[0] is set.
- The network side shares core_rst_n and drops its outstanding reads with it, so no response owed from
  before the reset reaches the block afterwards.
- The ring side keeps running and sees the raw core reset through a two-stage synchronizer. It answers
  every request with error (opcode 6) from about two ring_clk cycles after core_rst_n falls until two
  or three ring_clk cycles after it rises. A request pending when the ring side sees the reset is
  answered with error, unless its acknowledge has already arrived, in which case it is answered ok.

Ring reset alone
----------------

- The ring side's flops are cleared and ring_out_valid is low. Flits that arrive during the reset get no
  response, and a request pending when the reset arrives gets none either. The held request data is
  not reset, because the core side may still act on it just after the ring reset.
- The core domain keeps running with its table, counters and traffic unchanged. A register write that
  had already crossed to the core side may or may not have taken effect, so software reads the register
  back after a ring reset.

Minimum lengths
---------------

Both clocks must run during either reset.

============  ===========  ==========  ===========  ============================================
reset         minimum low  ring_clk    core_clk     set by
============  ===========  ==========  ===========  ============================================
core_rst_n    50 ns        5 periods   about 53     abort of a pending ring request, up to 4
                                       periods      ring_clk plus 3 core_clk cycles (about 43 ns)
ring_rst_n    50 ns        5 periods   about 53     return of the handshake to idle, 3 ring_clk
                                       periods      cycles
============  ===========  ==========  ===========  ============================================

The reset synchronizers themselves need only two edges of their own clock. The core reset is longer
because the ring side must see it through its own synchronizer and abort a pending request, and the
core side must then drop its acknowledge before the reset ends. The ring reset must hold until the core
side has seen the request fall and has dropped its acknowledge, because the ring side raises a new
request only after it has seen the acknowledge low. The testbench applies both resets at these lengths,
alone and together.


Scan
====

The block has full scan in 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``:

- chains 0 to 14 hold the core_clk flops, balanced to within one flop,
- chain 15 holds the ring_clk flops,
- no chain ends on a synchronizer's first stage,
- each clock gate's test enable (SE) is scan_en, so gated clocks run in shift,
- the macro chip enables are held off while scan_en is high,
- the reset synchronizers are bypassed by test_mode, and their flops and the pin reset stages stay off the chains,
  because the kit has no scan flop with an asynchronous reset.

Flops are swapped for the kit's SDFH scan flops after the floorplan and stitched by location after the
first global placement, so the RTL ties scan_out to 0 and leaves scan_in unread. The kit's scan flop has
only an inverted output, so the stored polarity alternates along a chain. A chain with an odd number of
flops ends in an inverter, and every chain is non-inverting from scan_in to scan_out. The placed chain
order is written out by the flow with the layout. With about 32,000 flops (run S4), nearly all of
them on core_clk, a core chain is about 2,100 flops long, or 21 us of shift at 100 MHz.


Floorplan
=========

Outline
-------

The starting utilisation is 52%, counted as standard cells plus macros over the core area.

==========================================  ==============
item                                        area (um2)
==========================================  ==============
8 x fakeram_256x128 (16.72 x 84.0 um)       11,236
4 x fakeram7_64x256 (33.25 x 46.8 um)       6,224
1 x fakeregfile_64x64 (8.36 x 28.0 um)      234
about 13,000 scan flops (SDFHx1, 0.3645)    4,700
about 37,000 other cells                    3,500
total                                       25,900
==========================================  ==============

25,900 um2 at 52% gives a core of about 49,800 um2, or 274 x 182 um at 1.5 to 1. In ASAP7 rows of
0.270 um and sites of 0.054 um, that is 674 rows of about 5,070 sites. The rebuild buffer adds about
8,200 flops (about 3,000 um2), which the estimate above predates. With it the core grows to about
55,500 um2, or 289 x 192 um.

At RTL freeze the synthesized netlist held 13,731 um2 of cells and 17,694 um2 of macros. Divided by
0.52 that is 60,433 um2. The height is rounded to a whole number of 8-row steps (2.16 um, also a
multiple of the M4 pitch) and the width to 1.5 times the height in steps of two sites:

=================  =====================  ============
item               size (um)              area (um2)
=================  =====================  ============
core               301.32 x 200.88        60,529
die                305.64 x 205.20        62,717
=================  =====================  ============

The netlist of run S4, with the 64-beat rebuild buffer, holds 15,783 um2 of cells, so the same
outline starts at about 55% utilisation in place of 52%, counting cells and macros over the core.
The layout program counts the placed cells over the core area that the macros leave free, and reads
66% on the routed layout L26, above the 65% that the B0 ECO margin aims at. The record *Layout of the
64-beat rebuild buffer* gives the routed figures by which we keep it.

The core margin is 2.16 um on every side. These figures are fixed in the floorplan settings, so a later
netlist keeps the outline, and the floorplan stage prints the utilisation that it reaches in it. The
die area is also a goal of the sign-off limits (at most 62,718 um2).

Rows and slices
---------------

- South row, centred, at the south core edge: four decode slices. Slice m is bank 0 macro m in MY
  (pins east), a channel of 15 to 20 um with the fold and solver logic of lanes 8m to 8m+7, and bank 1
  macro m in R0 (pins west). A slice is 2 x 16.72 um plus the channel, 48.4 to 53.4 um, and slices
  sit keep-out to keep-out, 4 um apart. The row is therefore 206 to 226 um wide and 84 um high, and
  210 um with the 16 um channel that the first floorplan uses. The channel width is set from the first
  placement's density and congestion map.
- North row, centred, at the north core edge: two encode slices, P and Q. Each is its bank 0 macro in
  MY, a 20 um channel and its bank 1 macro in R0, 86.5 um in all, so the row is 177 x 46.8 um.
- Centre band, 182 - 84 - 46.8 = 51 um high. It carries the two 256-bit buses that cross the die
  (host_ev to net_tx, net_rx to host_rd) with their pipeline flops, the slot tracker in its east half
  and the placement table.
- West strip, 30 to 40 um: ``host_port`` and the metadata macro, 20 um from the west core edge,
  halfway up the centre band, with its pins facing west toward the host port logic.
- East strip, 30 to 40 um: ``net_port``.
- North-west corner: ``ring_if``.

With 30 um strips the estimated core leaves 274 - 2 x 30 = 214 um between them, enough for the south
row at a 16 um channel.

Macro placement
---------------

Macros are placed in R0 or MY, never rotated, with keep-outs of at least 2 um. Every macro pin is on M4
at the west edge of the macro's own frame, at y = 0.060 + 0.048k from the macro origin, and the M4
tracks lie at y = 0.012 + 0.048n in die coordinates. A macro whose y origin is a multiple of 0.048 um
therefore has every pin centre on a track. The pins of the 64x256 macro fill every M4 track of their
field (256 read and 256 write pins at the 0.048 um pitch), so a pin 12 nm off track would place each
wire 12 nm from its neighbour pin.

The core starts 2.16 um inside the die, which is both 8 rows and 45 M4 pitches, and its height is a
whole number of such steps. Both core edges are therefore on the 0.048 um grid. The south row sits on
the bottom edge, and the north row hangs from the top edge, 46.8 um (975 pitches) below it, so both
rows are on the grid. The placement still rounds every macro's y origin to the grid, since a core of
any other height would not be. A core of 674 rows (181.98 um), for example, would put a flush north
row at 135.18 um, which is 2,816.25 pitches, and the rounding takes it down to 135.168 um.

Pins
----

============  ====================================================================  ======
edge          pins                                                                  count
============  ====================================================================  ======
west, north   host_ev, host_cp                                                      339
west, south   host_rq, host_rd                                                      464
east, north   net_tx                                                                311
east, middle  net_cmd                                                               60
east, south   net_rx                                                                270
north         core_clk, ring_clk, resets, test_mode, scan_en, scan_in, scan_out,    176
              ring_in, ring_out, ring_id
============  ====================================================================  ======

Pins on the west and east edges are on M4 and those on the north edge on M5, at least two tracks
apart. Each half of the west edge spans 46% of the die height. The densest field is the south half,
464 pins in about 86 um, a pitch of 0.18 um or nearly four M4 tracks. The ring pins sit at the west
end of the north edge above ``ring_if``, the core clock and reset at its centre, and each core scan
chain's pins above the stripe of the core that the chain covers.

Power
-----

The grid uses M1 and M2 followpins, M5 and M6 straps and M7 straps, which form the block's supply pins.
M5 straps over the macros reach their M4 rails. Signals route on M2 to M7, inside the M1 to M7 that
the requirements allow. The grid is sized for 66 mW
of macro power (8 x 6, 4 x 4 and 1 x 2 mW) plus the logic. We aim at 2% static drop (12.6 mV at
0.63 V) against the 3% limit (18.9 mV). The macro power figures are estimates.


Timing budgets
==============

All figures are at SS with 5% derates, early and late, on cells and nets, and 10% on the macros.

Clocks
------

- core_clk period 943 ps, setup uncertainty 28 ps, hold uncertainty 5 ps (A0) and 10 ps (B0).
- ring_clk period 10 ns with the same uncertainties. Shift runs both clocks at 10 ns.

Ports
-----

Port budgets count from the mean clock arrival at the port registers.

==============  =======  ==============  ============================  ====================
interface       edge     outside         inside, less 28 ps            delay before derate
==============  =======  ==============  ============================  ====================
host\_          west     65%, 613 ps     302 ps                        about 288 ps
net\_           east     45%, 424 ps     491 ps                        about 467 ps
ring\_          north    40%, 4.0 ns     5.97 ns                       about 5.7 ns
==============  =======  ==============  ============================  ====================

Because the host side leaves about 300 ps inside, every host port bit has its own register at the
west edge. Port registers must sit within 47 ps (5% of the period) or 30 ps of the mean clock arrival
at every corner, which the sign-off command's clocks check measures, and we aim at 30 ps.

Read-modify-write loop
----------------------

=========================================  ===================
item                                       ps
=========================================  ===================
macro access, 218 typical + 10%            240 (estimate)
bank multiplexer, XOR and wire             250
macro setup, 50 typical + 10%              55 (estimate)
setup uncertainty                          28
total                                      573 of 943 (estimate)
=========================================  ===================

The loop leaves about 370 ps of the period by this estimate, and the early macro tap does not change
it. The loop and the
host port paths share the SLVT allowance.

Macro paths
-----------

These budgets rest on the typical-only macro views and are estimates.

- A register-to-macro path has 943 - 28 - 50 (early tap) - 55 (setup) = 810 ps, less the launching
  register's clock-to-output.
- A macro-to-register path has 943 - 28 - 240 + 50 (early tap) = 725 ps, less the capturing register's
  setup.
- Into a macro, the 50 ps tap and the launching register's clock-to-output together cover the macro's
  50 ps hold requirement (55 ps derated).


Flow margins for the B0 ECO
===========================

B0 raises the hold uncertainty from 5 to 10 ps and lowers the transition limit from 150 to 100 ps, and
it is built by an ECO on the routed A0 database that may add or resize at most 3,000 cells. Closed to
A0's limits alone, about 1,000 macro write-data nets and many XOR nets would sit between 100 and 150 ps,
and thousands of paths would sit within 10 ps of a hold miss at FF. The A0 flow therefore keeps these
margins, while A0's constraints keep the specification's 150 ps and 5 ps:

- slew is repaired to about 90 ps on signal nets, and a load pin still over that figure on global
  routes, whose wire has its middle over a macro or its keep-out, gets a buffer at that macro's lower
  edge below the middle (setup repair drives such wires between the encode channels across two
  macros, where the transition repair finds no site),
- hold is repaired to about 10 ps of slack at FF in both modes,
- no x1 register or xp gate drives a macro input,
- each closing run reports the predicted ECO (nets over 100 ps, paths under 10 ps of hold slack), and
  A0 is not closed while that exceeds 1,500 cells, half the ECO allowance,
- A0 ends at no more than 65% utilisation with no region packed above 80%, so that the ECO's cells
  legalise within 2 um.

The ECO freezes clock tree, macros, pins, power grid and outline. It may move no existing cell more than
2 um, and its netlist is proved equivalent to the unchanged RTL.

B0 ECO
------

B0 is built by ``eco/b0.tcl`` from A0's routed and filled database, with the same RTL and netlist
and B0's own constraints (``constraints/func_b0.sdc`` and ``shift_b0.sdc``, which read A0's and then
set 10 ps of hold uncertainty and a 100 ps transition limit). It writes only into ``build/ece_b0``.
The steps are:

1. Extract A0's wires and record every cell's master and place.
2. Remove the fillers and repair transitions by sizing and buffering, to 90 ps (10% of the limit in
   hand), in both modes with scan_en and test_mode free. Clock nets are not touched.
3. Repair hold only at ends that miss 15 ps at FF, 5 ps over B0's uncertainty because the layout's
   extraction read hold up to 4 ps better than sign-off's on A0 (run W3). The margin is put into the
   hold uncertainty for this step alone. Each end that misses gets one delay buffer ahead of its
   capture pin, up to four rounds, and no end that meets the margin is touched.
4. Return every cell of A0 to its place and legalise the added and resized cells, letting neighbours
   give way by at most 1 um in each axis. Clock tree cells, taps and macros are held.
5. Remove the wires of every net that meets a changed or moved cell and route those nets again, in up
   to three routing calls.
6. Extract B0's wires. While a pin is over 100 ps on them, repair transitions again, give each such
   load pin a buffer halfway along its net, and repeat steps 4 and 5, up to eight rounds. Pins still
   over after the last round are left to sign-off.
7. Fill, save, extract, and write the change list (``build/ece_b0/eco/changes.txt``) with each cell's
   class (transition or hold), and a netlist without the scan outputs for the equivalence check.

The script stops when it changes more than 3,000 cells or moves a cell of A0 more than 2 um (x plus
y). The same limits, the unchanged die and power grid, the hold buffers' share of the cell area and
the SLVT share are measured again by our own checks on B0's final DEF, and the sign-off
configuration ``signoff/ece_b0.toml`` keeps ports, logic, clock tree, pins, pin order and outline
frozen against A0's final DEF. No RTL or test change is needed for B0, so ``eco/`` holds no patch.

B0's two limits, 10 ps of hold uncertainty on both clocks and a 100 ps transition limit on signal
nets, are B0's own sign-off limits (``signoff/ece_b0.limits.toml``), which B0's configuration
includes in place of A0's. B0's constraints set the same two values, so that every timing run of B0
reads them, and sign-off holds both the constraints and the layout to them.


B1 ECO
------

B1 adds the two read counts of *Wiarton-ECE interfaces* (section Read statistics) as a functional
ECO on B0's routed database, under B0's constraints and limits. It was built on the B0 of commit
7796628, whose Makefile runs it (``make b1``), and it is outside the build and CI of later commits.
Its patch predates the tracker's hold on allocation (section Decode and slot tracker), and B1 has not
been built on the B0 that has it. The released RTL, bench and model
stay as they are. Their changes are ``eco/b1.patch``, which make applies to a copy in
``build/ece_b1/src``:

- ``event_count``, a 32-bit count that wraps and is cleared by the core reset,
- in net_port, a framing flag of the pins that finds each response's first beat, a registered event
  for a first beat of status 2 or 3, and RD_SPLITS_FAILED, all on net_port's gated clock, which is
  enabled while net_rx_valid is high and while the response buffer holds the beat,
- in host_port, a registered event for a read completion with error taken on host_cp, and
  RD_PAGES_FAILED, on the completion half's gated clock, which rcp_sent holds enabled in the cycle
  after such a completion,
- in ring_if, the addresses 0x105 and 0x106 as good register addresses for reads, a 32-bit read word
  and response data,
- in net_port, the response buffer takes a beat only while net_rx_ready is high at the pins. In A0
  and B0 it also takes a beat that is held on net_rx in the cycle after the core reset ends, while
  net_rx_ready is still low, so that such a beat counts twice in RX_STRAY_RESPONSES or
  RX_PROTOCOL_ERRORS.

Each count is taken one edge after its event, from a register, so that no pin drives the 32-bit
increment. The change list (``build/ece_b1/eco/patch.txt``) is written by ``eco/b1_patch.py`` from
the synthesis of the patched RTL. Every new register, and every register of B0 whose next state
the patch changes, takes its next-state logic from that synthesis, cut at the outputs of registers,
clock gates, instantiated cells and input ports, which B0 holds under the same names. The low half
of the read word would bring the whole placement-table multiplexer with it, so it keeps B0's next
state, and ``eco/b1_read_select.sv`` puts the two counts in front of it. ``eco/b1.tcl`` then:

1. Extracts B0's wires and records every cell's master and place, the port registers and their
   clock offsets.
2. Renames the 16 response data registers whose synthesis name changes, adds the logic cells and the
   new registers as scan flops, connects the changed ends to their new logic, and removes B0's cells
   that are left without loads.
3. Places each new register in the data flow, at the middle of B0's cells in its fan-in, and hangs
   it on a leaf net of the gate that clocks its unit. A leaf qualifies when it clocks no port
   register, has taken fewer than ten new registers, and its registers keep 3 ps of hold slack over
   B0's uncertainty. Of those the leaf with the lowest cost of distance, new load, hold slack under
   10 ps and clock arrival away from the first leaf of the same gate takes the register, which goes
   into the free room nearest to the leaf's sinks. Registers of one count so share a clock arrival,
   and its carry paths meet setup.
4. Places each logic cell at the middle of the data pins that it feeds, in free room, so that no
   cell of B0 gives way, and moves each new load of a buffered B0 net onto the nearest net of its
   buffer tree.
5. Spreads the new registers over scan chains 0 to 14, west to east, so that the chains stay within
   one flop of each other. Each chain's share goes in as one run before its flop nearest to the run,
   and a run of odd length ends in an inverter, so that every chain keeps its polarity. It writes the
   chain listing for the scan shift check.
6. Buffers the long wires of the counts to the read word by repair on the placement's estimates, and
   routes every net that the change touched.
7. Repairs transitions and setup in rounds as B0's later rounds do, on extracted wires, and hold at
   every end that misses B0's uncertainty plus 3 ps, with a chain of up to four delay buffers a round
   (one for each 12 ps missed).
8. Writes the change list (``build/ece_b1/eco/changes.txt``) with each cell's class (function,
   scan, hold or transition), fills, saves, extracts, and writes a netlist without the scan outputs
   for the equivalence check.

The script stops when it adds, resizes or removes more than 1,500 cells or moves a cell of B0 more
than 2 um. The sign-off configuration ``signoff/ece_b1.toml`` includes B1's own limits and keeps
ports, clock tree, pins, pin order and outline frozen against B0's final DEF. B1's final netlist is
proved equivalent to the patched RTL.

Integration rules
=================

The block relies on two rules that it does not check:

- the host must not read or re-evict a key before that eviction's completion on host_cp,
- the network side delivers a node's net_cmd reads after all earlier net_tx packets to that node.

Without them a read can return the old contents of a page with no error. The network side must also
share core_rst_n with the block and keep the response rules of *Wiarton-ECE interfaces*.


Targets
=======

SS with 5% OCV, hold also at FF, in every mode.

=====================================  ==================  ==================  ==========================
target                                 A0                  B0                  B1
=====================================  ==================  ==================  ==========================
setup WNS                              >= 0 with 28 ps     >= 0 with 28 ps     >= 0 with 28 ps
hold                                   >= 0 with 5 ps      >= 0 with 10 ps     >= 0 with 10 ps
max transition, signal nets            150 ps              100 ps              100 ps
hold buffers                                               < 10% of cell area  < 10% of cell area
SLVT cells                             <= 25% of cells     <= 25% of cells     <= 25% of cells
static IR drop                         <= 3% per rail      <= 3% per rail      <= 3% per rail
ECO cells changed                                          <= 3,000 added or   <= 1,500 added, resized or
                                                           resized             removed
largest move of an existing cell                           <= 2 um             <= 2 um
=====================================  ==================  ==================  ==========================

The measured figures and the runs that made them are kept in the README and in ``runs/``.


Protocol models
===============

The read protocol and the decode read-modify-write pipeline with the rebuild path are model-checked in
Murphi (``protocol/``). ``make model`` runs three checks outside CI: the read protocol model, the decode
pipeline model, and the decode pipeline model again with a core reset. It fails on an error, a run that
does not end with the checker's clean summary, or more than five minutes for the three together. The run
figures are kept in ``runs/``.

Read protocol model
-------------------

The model holds the tracker (allocation, ten reads in split order, admission, close, failure, cancels,
completion and slot release), the network (one response per read, good, short, long, failed or, after a
cancel, cancelled), stray responses of any kind and length, the solver's rebuilt beats, and a host that
takes host_rd beats and host_cp records at any time. A message that a state does not expect is an error.
It checks:

- ownership: a slot is allocated only when the network owes none of its responses, and every admitted
  or answering response belongs to the page that holds the slot,
- data: a good completion has exactly the needed admissions, all of full length, and the host gets every
  data beat exactly once,
- order: no host_rd beat of a page follows its completion, an error completion follows every admitted
  beat, and every page has exactly one completion,
- deadlock: from every state, all slots can become free with no message in flight.

It is scaled to one slot that is reused, four splits (two data, P and Q), two needed and two-beat
packets. Two slots at three splits were checked once outside ``make model``, and two slots at four splits
ran out of memory in the liveness pass, so that size is unchecked.

Decode pipeline model
---------------------

One rule firing is one core_clk cycle. The model holds both banks with bank = beat[0], the read and the
write-back in the next cycle without forwarding, and the first admitted packet writing without a read.
On the rebuild side it holds the offer register with the pages that wait for it, the solver's row reads
in free bank cycles, the hand-off at the closing packet's first beat, the skipped write-backs of a page
handed off, its held beats with their release or drop at t + 3 of the deciding beat, the offer that waits
for at most one hand-off, the contexts in take order, the rebuild buffer and the host_rd priority. Rows
reach the buffer two cycles after their syndromes, from a row read or from a hand-off fold alike. The
solver's readies are read at the start of each cycle, which amounts to loading them from its next state
at the edge before. A syndrome row holds how many admitted packets it has folded and whether anything else has
reached it since its page took the slot. It checks:

- no bank is used twice in a cycle, and no row is read while its own write-back is pending,
- every row of a page that is not handed off has folded exactly the needed admitted packets and nothing
  else when the page completes, so no write-back of such a page is skipped, and this covers a healthy
  page that reuses a slot after a short or long packet,
- every row that the solver takes holds complete syndromes, from its closing packet's fold for a page
  handed off and from the read row otherwise, and each row of a page is taken exactly once,
- a page handed off writes back none of its closing packet and is never offered,
- no rebuilt beat of a page reaches host_rd before the page is complete, so none of a held page and none
  of a page failed by a short or long closing packet,
- no host_rd beat of a page follows its completion, and the completion of a rebuilt page goes with its
  last rebuilt beat, after every row has reached the buffer,
- the rebuild buffer never overflows, counting rows on their way, never sends a beat that no page owes,
  and receives no row of another page while a page is held,
- a hand-off row and a read row never meet at the solver's syndrome register,
- deadlock: from every state, all slots can become free with the pipeline, the offer register, the
  contexts and the buffer empty, also after both contexts were busy while host_rd held back.

Two slots carry whole pages. A third page stands for the pages of the other slots: it arrives complete
with two data splits missing, in a cycle without a net_rx beat, and then takes the offer register, row
reads, a context and buffer room like any other page. It is never handed off and never fails. With it
both contexts can be busy while a page closes, and an offer can wait behind a hand-off, which two slots
alone never reach. The solver has two contexts, and the buffer holds six beats, one and a half pages of
two missing data splits, so that the buffer can lack room for a hand-off while a context is free. The
hand-off asks for room for a whole page, as the block asks for 32 beats. Four splits with two needed,
two-beat packets and one row per bank and slot, as before. A one-beat packet stands for a 15-beat one,
so it is admitted, can close its page and be handed off, and fails it with its early last on bank 0. A first
draft with three whole slots had not finished after eight million states and fifteen minutes.

The reset check is the same model with CORE_RESET set. A core reset may come in any cycle of a hand-off.
It empties the tracker, the network's reads, the offer register, the solver's pipeline, every context
and the buffer, and leaves the syndrome rows with the folds they hold, those of a handed-off page
included. That run leaves out the third page and the liveness property, which a reset would satisfy from
any state.

Counterexamples
---------------

The first run of the read model found one fault in the rules as first written. A page closes at its
eighth admission and cancels its two unanswered splits. The closing packet then turns out 15 or 17
beats long, the page fails, and the failure cancelled every unanswered split again, so the network got a
second cancel for one read. The rule now is that a page that fails after its close sends no further
cancels. The case belongs in the testbench run ``+test=protocol_model``: seven data splits admitted,
P as the closing packet at 15 and at 17 beats, with D7 and Q unanswered at the close. That case is
planned and not yet in the run.

The decode pipeline model with the hand-off found two gaps in the rules as first written, both with a
rebuild offer and a hand-off close together. If the solver took an offer whenever it had no rows of
another page to read, or if its readies were copied from its state before a take, an offered page could
be taken in the cycle after a hand-off or during it. Its rows then reach the buffer behind the held page,
and a drop of the held page moves the write pointer back over them. The model then fails its check that
a held page is the newest in the buffer. Rules 16 and 17 close both. The cases belong in the testbench:
a page waiting in the offer register when a closing packet is handed off ahead of it, with the closing
packet at 16, 15 and 17 beats, and the offer accepted one cycle before and one cycle after the hand-off
offer.

Rules decided with the models
-----------------------------

Read protocol:

1. A page that fails after its close sends no further cancels, so every read gets at most one cancel.
2. The cancels of a page are issued only after all ten of its reads, and a close or failure does not stop
   the reads that remain.
3. A cancel is issued only for a split that has not answered when the cancel is issued.
4. The network ignores a cancel for a read that it has already answered, and sends a cancelled status only
   for a read that received a cancel.
5. A split counts as answered at the first beat of its response. A slot can therefore be freed while the
   rest of a dropped packet of its old page is still arriving, and those beats are dropped by the
   decision taken at the first beat.
6. An admission counts at the packet's first beat. The eighth admission closes the page and sends its
   cancels before the packet's length is known, and a length error of that packet then fails the closed
   page.
7. A wrong-length packet fails its page only when it was admitted, or is a one-beat status-0 response
   that would have been. A dropped or stray packet of wrong length only counts in RX_PROTOCOL_ERRORS.
8. The beats of an admitted data packet go to host_rd as they arrive, including a beat with an early last,
   and beats after beat 15 of a long packet are dropped.
9. A long packet fails its page at its beat 15, and the error completion may be offered while the rest of
   that packet is still arriving.

Pipeline:

10. The first admitted packet of a page writes each beat without a read, which leaves the read cycle free
    for the solver.
11. A page that is not handed off is complete at the write-back of the last beat of its eighth admitted
    packet, and the solver reads none of its rows before the cycle after that write-back. A page handed
    off is complete when its closing packet ends with its last on beat 15, and its held beats are
    released at t + 3 of that beat.
12. The solver reads a row only in a cycle in which neither a net_rx read nor a write-back uses that bank,
    so net_rx always has priority over the solver.
13. The solver reads a row only when the rebuild buffer has room for that row's beats, counting a read
    still in flight.
14. host_rd takes a pass-through beat first and a rebuilt beat only in a cycle without one, and the
    rebuild buffer sends its beats one page after another, in the order in which the solver took the
    pages.
15. The first admitted packet of a new page rewrites every row of its slot in both banks before any of them
    is read, so a write-back of a failed page never reaches a healthy page's data.
16. The solver takes no rebuild offer from the take of a hand-off until the held beats of that page are
    released or dropped, so nothing else is written into the buffer while a page is held.
17. The solver's hand-off and offer readies are loaded from its next state, including a page that it takes
    at the same edge.

The models differ from the RTL in two points, and neither point is checked. The read model has no
pass-through buffer and stalls net_rx while host_rd holds a beat that the host has not taken, where the
RTL has a queue of four beats. The pipeline model's engine loads a waiting page into the empty offer
register in the cycle in which it finds the register empty, where the RTL's engine needs several cycles
for a rebuild job. The pipeline model no longer stalls net_rx for the solver, as the RTL never does.

What the models leave out
-------------------------

Read protocol model:

- two pages in flight at once at the size that ``make model`` runs,
- ten splits, eight needed and 16-beat packets,
- invalid placement entries, core reset, the metadata macro and the placement table,
- transit delay of responses inside the network,
- the counter values,
- fairness: the liveness check does not show that endless traffic on other slots cannot starve a page.

Decode pipeline model:

- read commands, cancels, strays (they behave as dropped packets), and host_cp, where the model raises a
  page's completion as an event and frees the slot at any later time,
- 16-beat packets and eight rows per bank, so a short closing packet of a page handed off fails before any
  of its rows reaches the buffer, and only a long one drops held beats,
- four contexts and 64 beats, of which the model has two contexts and six beats,
- pages of the other slots beyond the one that stands for them, which is never handed off, never fails
  and has no rows of its own in the model,
- the one-beat status-0 response, which the block never admits, since the model's one-beat packet stands
  for a 15-beat one, so the rule that such a response raises no hand-off offer is unchecked,
- data values, the solver coefficients, the packing of two rebuilt beats to a buffer entry, and the host
  address and tag of a context,
- the write-back fallback with its reservation table, LANES = 16 and scan_en,
- a network that holds valid until ready (the model may withdraw an offered beat),
- fairness and throughput: the models show that progress is never lost, not the rate, and not that an
  offer is taken within any bound, although the model keeps the rule of at most one hand-off ahead of it.
