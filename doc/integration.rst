=============================
Wiarton-ECE integration notes
=============================

Wiarton-ECE is delivered as one hard block, ``ece``, with a flat layout in ASAP7. The NIC carries two
instances, one per 200 Gb/s port. Two revisions are planned for delivery: A0 without the
extended-lifetime qualification, and B0, which is the A0 layout with a hold and transition ECO. B0 keeps A0's outline,
pins, macros, clock tree and power grid, so one floorplan slot serves both.

Ports, the ring register map and the protocol rules are in *Wiarton-ECE interfaces*. These notes
cover what the chip needs to provide around the block.


Pins and sides
==============

=======  ====================================================================  =====
edge     interfaces                                                            pins
=======  ====================================================================  =====
west     host_ev and host_cp in the north half, host_rq and host_rd in the      803
         south half
east     net_tx in the north half, net_cmd in the middle, net_rx in the south   641
         half
north    core_clk, ring_clk, core_rst_n, ring_rst_n, test_mode, scan_en,        176
         scan_in, scan_out, ring_in, ring_out, ring_id
=======  ====================================================================  =====

The host DMA engine sits across the die from the block, and the network side next to its east edge.
Supply pins are the block's M7 straps. Signals use M2 to M7 inside the block.


Clocks
======

- core_clk: 0.943 ns (1.06 GHz) in functional use, at the centre of the north edge.
- ring_clk: 10 ns (100 MHz), asynchronous to core_clk.
- In scan shift the tester drives both clocks at 10 ns.

Port budgets count from the mean arrival of core_clk at the block's port registers, which the timing
view gives as the clock pin's latency. The chip's clock tree must balance the registers that talk to
the block against that latency.


Port budgets
============

The block takes the remainder of the period inside. The chip may use the outside share for its own
logic and wire, from its launching register to the block's pin for inputs, and from the block's pin to
its capturing register for outputs.

=============================  ===============  ==============  ===========================
interface                      clock            outside share   outside time
=============================  ===============  ==============  ===========================
host_ev, host_cp, host_rq,     core_clk         65%             613 ps
host_rd (west)
net_tx, net_cmd, net_rx        core_clk         45%             424 ps
(east)
ring_in, ring_out (north)      ring_clk         40%             4.0 ns
=============================  ===============  ==============  ===========================

Hold is checked with minimum input and output delays of 0 from the mean clock arrival. An input must
therefore not change before the clock edge has reached the block's port registers, and an output may
change right after that edge. The host side has no room for repeater flops in its
channel, so the block registers every host bit at its west edge and leaves the whole 65% to the chip.
ring_id, test_mode and scan_en are static in functional use.


Resets
======

core_rst_n and ring_rst_n are asynchronous, active-low inputs, synchronized inside the block. Either can
be asserted alone at any time.

- Core reset ends every eviction and read in flight without a completion, invalidates every entry of
  the placement table and clears the error counters. The ring keeps answering, with error, until a few
  ring_clk cycles after the core domain is out of reset.
- Ring reset loses the pending ring request without a response and leaves the core domain and its
  traffic untouched.

Each reset must be held low for at least 50 ns, which is 5 ring_clk periods and about 53 core_clk
periods, with both clocks running. The ring side needs that long to see a core reset through its
synchronizer and abort a pending ring request, and the ring handshake needs it to return to idle after a
ring reset. Both resets may be asserted together.

The network side must take the same core reset, so that it drops every read outstanding to the block.
After a core reset, software reads STATUS, which shows that the core domain was reset, and loads the
placement table again before it sends pages that use it.


Ring identity
=============

ring_id is this instance's 8-bit ring address. It must be tied to a constant, different for the two
instances and from every other stop on the ring. The block answers only flits whose destination equals
ring_id, and sends its responses with ring_id as their source. The ring master must keep at most one
request outstanding per instance, and gets every response within 16 ring_clk cycles.


Ordering rules
==============

The block relies on two rules outside it, and checks neither.

- The host must not read or re-evict a key before that eviction's completion on host_cp.
- The network side must deliver a node's net_cmd reads after all earlier net_tx packets to that node.

The network side must also answer every read command with exactly one response and a cancel with none,
send every packet as 16 contiguous beats, and never interleave two packets on net_rx. A cancel may reach
a node after its split has been sent, and the network must then deliver the split or a cancelled
status, but not both. It ignores a cancel for a read that it has already answered, and sends a
cancelled status only for a read that received a cancel. Beats of different packets may interleave on
net_tx, so the network side collects each packet by its node, key and split.

The host must discard data beats of a read whose completion has error = 1, since beats admitted before
the failure may already have reached host_rd.


Scan
====

=========  ==============================================================================
signal     use
=========  ==============================================================================
scan_en    1 in shift. Also the test enable of every clock gate.
test_mode  1 in shift. Bypasses the reset synchronizers so that the reset pins act directly.
scan_in    16 chain inputs. Chains 0 to 14 are core_clk flops, chain 15 is ring_clk flops.
scan_out   16 chain outputs.
=========  ==============================================================================

Shift runs at 100 MHz on both clocks. Core chains are balanced to within one flop. Every chain is
non-inverting from scan_in to scan_out, although the stored polarity alternates from flop to flop, since
the kit's scan flop has only an inverted output. The flow writes the placed order of every chain with
the layout. The macros' chip enables are held off while scan_en is high, so a shift does not disturb
memory contents. The flops of the reset synchronizers and of the pin reset stages are not on any chain. In functional use
both test_mode and scan_en must be 0.


Power
=====

The macros are estimated at 66 mW of active power (6 mW for each of eight 256x128 macros, 4 mW for each
of four 64x256 macros and 2 mW for the register file). The block holds its own static drop under 3% per
rail and aims at 2%. The chip's own drop adds to the block's, so the chip must share out its limit
between the two levels.


What is delivered
=================

The repository holds the RTL, its testbench, the protocol models, the constraints by mode, the
sign-off configuration, the project's own checks, these documents and the A0 flow from synthesis
through scan insertion, placement, clock tree and routing to GDS. The SRAM macros are empty cells in
the GDS, because the kit has no layout for them.

Not delivered, or not yet built:

- the B0 ECO,
- the hand-off views other than GDS (LEF, Liberty, netlist, SPEF and SDC), which the Makefile is to
  build for A0 and B0 from a clean checkout,
- LANES = 16, since the block is built for 32 lanes only,
- the fallback that moves the accumulator write-back two cycles later, with its reservation table.

The README lists the targets against the measured results and the runs that made them, and says
whether the block is signed off.
