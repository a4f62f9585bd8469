=============================
Wiarton-ECE integration notes
=============================

Wiarton-ECE is delivered as one hard block, ``ece``, with a flat layout in ASAP7. The NIC carries two
instances, one per 200 Gb/s port. Two revisions are delivered: A0 without the extended-lifetime
qualification, and B0, which is the A0 layout with a hold and transition ECO. B0 keeps A0's outline,
pins, macros, clock tree and power grid, so one floorplan slot serves both. A third revision, B1,
adds two read-statistics registers by a functional ECO. It was built on the B0 of commit 7796628 and
is not delivered.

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
Supply pins are the block's M7 straps. Signals use M2 to M7 inside the block. The south edge has no
pins. West and east pins are on M4, north pins on M5, all at the die edge and at least two tracks
apart. The densest field is the south half of the west edge, 464 pins in about 86 um.


Clocks
======

- core_clk: 0.943 ns (1.06 GHz) in functional use, at the centre of the north edge.
- ring_clk: 10 ns (100 MHz), asynchronous to core_clk.
- In scan shift the tester drives both clocks at 10 ns.
- Either clock may stop while no reset is asserted and no ring request is pending, and core_clk only
  while no page or read is in flight as well.

Port budgets count from the mean arrival of each clock at the block's port registers. In W6, the
whole sign-off of layout L22 (commit 79c3afb), the core_clk latency of the block's registers was
339 ps at SS, and its 2,212 port registers sat within 14.1 ps of it, inside the 47.15 ps that
sign-off allows. The chip's clock tree must balance the registers that talk to the block against
that latency, at every corner. The Liberty views give the earliest and latest arrival at the block's
sinks, with the block's derates:

=========  ==================  ==================  ==================
clock      SS (ps)             TT (ps)             FF (ps)
=========  ==================  ==================  ==================
core_clk   263 to 358          201 to 269          165 to 220
ring_clk   67 to 75            52 to 57            42 to 47
=========  ==================  ==================  ==================

These are read at a 20 ps rising transition on the clock pin, from the func-mode views that
``make views`` wrote on layout L22 in the clone of run W6.


Port budgets
============

The block takes the remainder of the period inside. The chip may use the outside share for its own
logic and wire, from its launching register to the block's pin for inputs, and from the block's pin to
its capturing register for outputs.

In functional use each interface has its own share of its clock's period:

=============================  ===============  ==============  ===========================
interface                      clock            outside share   outside time
=============================  ===============  ==============  ===========================
host_ev, host_cp, host_rq,     core_clk         65%             613 ps
host_rd (west)
net_tx, net_cmd, net_rx        core_clk         45%             424 ps
(east)
ring_in, ring_out, ring_id     ring_clk         40%             4.0 ns
(north)
test_mode, scan_en, scan_in    core_clk         40%             377 ps
and scan_out of chains 0 to
14
scan_in[15], scan_out[15]      ring_clk         40%             4.0 ns
=============================  ===============  ==============  ===========================

In scan shift every port has 40% of the 10 ns shift period outside (4.0 ns), against core_clk for
the host and network ports, core_rst_n, test_mode, scan_en and chains 0 to 14, and against ring_clk
for the ring ports, ring_id, ring_rst_n and chain 15.

Hold is checked with minimum input and output delays of 0 from the mean clock arrival. An input must
therefore not change before the clock edge has reached the block's port registers, and an output may
change right after that edge. The host side has no room for repeater flops in its
channel, so the block registers every host bit at its west edge and leaves the whole 65% to the chip.
ring_id, test_mode and scan_en are static in functional use.

A0 was signed off with a BUFx4f_ASAP7_75t_R driving every input, 4 fF on every output and a 150 ps
transition limit, which B0's constraints lower to 100 ps. The Liberty views hold the real pin capacitances
and tables over a wider range of transition and load, so the chip's timing run checks its own drivers
and loads with them.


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

The block bounds each raw reset from its pin to the clear pins of the synchronizers and pin reset
stages to one core period (943 ps) and gives it no hold check, because release is retimed by two
flops in each domain. The functional Liberty views nevertheless show setup checks from both reset
pins to the clocks. The chip can time both pins as asynchronous inputs, for the same reason.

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
and send every packet as 16 beats, with idle cycles allowed between them but no beat of another
response. A cancel may reach a node after its split has been sent, and the network must then deliver the
split or a cancelled status, but not both. It ignores a cancel for a read that it has already answered,
and sends a cancelled status only for a read that received a cancel. Beats of different packets may
interleave on net_tx, so the network side collects each packet by its node, key and split.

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

The block has one supply. VDD and VSS are each 14 M7 straps, 0.544 um wide at a 21.6 um pitch, that
run the full height of the block. The drop below was computed with ideal supplies at the 42 M7 pin
shapes of each rail, so the chip's grid must connect to every strap from M8.

=====================================  =============================  ======
figure                                 value                          run
=====================================  =============================  ======
power on the testbench's workload      135.9 mW (estimate)            W6
of which the macros                    91.5 mW (estimate)             W6
of which the clock network             9.5 mW                         W6
of which leakage                       1.8 mW                         W6
static IR drop, VDD                    1.86%, 13.0 mV (estimate)      W6
static IR drop, VSS                    1.82%, 12.8 mV (estimate)      W6
=====================================  =============================  ======

The macros' share comes from their typical-only models and from the specification's estimate of
66 mW of active power (6 mW for each of eight 256x128 macros, 4 mW for each of four 64x256 macros and
2 mW for the register file), so the total and the drop are estimates. The block holds its own static
drop under 3% per rail and aims at 2%. The chip's own drop adds to the block's, so the chip
must share out its limit between the two levels.


Keep-outs
=========

The block is 305.64 um wide and 205.2 um high (62,717 um2), with its origin at the south-west
corner. Its abstract blocks every layer that it uses, M1 to M7 and the threshold-voltage layers, over
the whole outline. The chip places no cell inside the outline and routes over the block on M8 and M9
only, which it shares between its own grid and its signals. Wires reach the signal pins from outside
the edge on the pin's own layer, so the chip must leave room along the west and east edges for the
M4 pin fields and along the north edge for the M5 pins. The abstract sets no halo of its own.

The SRAM macros lie inside the block, under its own grid, and need nothing from the chip.


What the chip must provide
==========================

- core_clk and ring_clk at the north edge, at the periods under Clocks, with a tree that balances the
  chip's registers on the block's ports against the block's insertion delay at every corner.
- The outside shares of the port budgets, with inputs held until the clock edge has reached the
  block's port registers.
- Inputs driven and outputs loaded within the Liberty views' tables and the transition limit.
- core_rst_n and ring_rst_n as under Resets, and the same core reset to the network side.
- ring_id tied to a constant of its own, and test_mode and scan_en at 0 in functional use.
- VDD and VSS on every M7 strap, with the chip's own drop inside its share of the 3% per rail.
- The ordering rules above, which the block does not check.
- The keep-outs above, and room at the west, east and north edges for the pin fields.


Hand-off views
==============

``make views`` writes the views of both revisions, and ``make views-ece`` or ``make views-ece_b0``
writes one. None of them is kept in the repository. A0 is level ``ece``, built
by the flow into ``build/ece``. B0 is level ``ece_b0``, whose final layout comes from the ECO into
``build/ece_b0/final`` and whose constraints are ``constraints/func_b0.sdc`` and
``constraints/shift_b0.sdc``. Each level's views go into ``build/LEVEL/views``, and the logs of the
sessions that wrote them into ``build/LEVEL/handoff``.

=====================  ===================================  ================================================
view                   file in build/LEVEL/views            made from
=====================  ===================================  ================================================
layout                 ``ece.gds``                          a copy of the final GDS
abstract               ``ece.lef``                          the final layout, every used layer blocked
timing, functional     ``ece_func_ss.lib``,                 the final layout and its SPEF, one corner and
                       ``ece_func_tt.lib``,                 one mode in each session
                       ``ece_func_ff.lib``
timing, scan shift     ``ece_shift_ss.lib``,                as above
                       ``ece_shift_tt.lib``,
                       ``ece_shift_ff.lib``
netlist                ``ece.v``                            a copy of the final netlist
parasitics             ``ece_ss.spef``, ``ece_tt.spef``,    extraction of the final layout, one session a
                       ``ece_ff.spef``                      corner
constraints            ``ece_func.sdc``, ``ece_shift.sdc``  the mode's constraints as read at SS on the
                                                            final layout, written back
=====================  ===================================  ================================================

Each Liberty view is written in a session that holds one corner alone. With several corners loaded,
the fast view takes the slow corner's clock-to-output and hides hold misses at the next level. The
views are written from a copy of the mode's constraints without set_driving_cell, because the model
writer can count the clock port's driving cell into every arc. On layout L14 a functional FF view
written from the full constraints came out the same, so the copy is only a guard there. The views hold the ports' setup and hold checks against
the clock pins, the clock-to-output of each output, the insertion delay of each clock and the pin
capacitances. The model writer leaves out exceptions given with -through or -to, such as the bounds
into the synchronizers' first stages and the resets' bound to the clear pins, and warns that the
views may be tighter than the block's constraints there. Hold at the ports is large and positive,
because the block's tree is long. At SS on layout L14, for example, host_ev_data[0] must arrive no
later than 122 ps after the capturing edge reaches the block's clock pin, and stay until 225 ps after
it. Paths into and out of the macros are timed with the macros' typical views and 10% derates, so
the views are estimates there.

ASAP7 has one set of extraction rules, so the three SPEF files hold the same values. The netlist
holds the filler cells of the final layout (697,489 in L22), which have no function and no model, and leaves
out the tap cells. The constraints as written need no helper script, since each port budget names
the register clock pin that was nearest the mean arrival at SS. The sign-off chooses that pin at each
corner.

A step fails and leaves no file when its layout or constraints are missing, or when the layout
program stops on an error. A0's views follow the final stage, so on a clean checkout
``make views-ece`` first builds the level from the RTL, and B0's views follow the ECO. ``make -j2 views``
wrote every view of A0 (layout L22) and B0 (B5) in the clone of runs W6 and WB6 (exit 0, 2.1
minutes, 774 MB for A0). For run vr1 the views of L22 and B6 were written one session at a
time at two threads, in 5.8 minutes, and each corner's Liberty came from a session of its own. The
first entry of host_cp_error's clock-to-output table in the func views of L22 reads 436, 322 and
257 ps at SS, TT and FF, so the fast view has its own. On layout L14, ``make -j2 views-ece`` wrote about 810 MB in 73 s with two sessions at once: the GDS
201 MB, each SPEF 179 MB, the netlist 43 MB, each Liberty view 4.5 MB, each SDC 0.8 MB and the
abstract 0.3 MB.


Views read back
===============

``make views-readback`` reads each level's abstract and functional Liberty views back, at SS and
FF, and sets them beside flat timing of the same routed layout. It is an aid for the chip's
integration, not a sign-off check, and no limit depends on it. Each corner is a session of its own:

- flat: the final layout with its SPEF under the level's own constraints, for the slacks that
  sign-off reads,
- clean: the same layout under the hand-off SDC as the wrapper reads it,
- views: the abstract and the Liberty view, one instance of the block in a wrapper netlist whose
  ports carry the block's names, under the hand-off SDC less what names the block's inside (the
  exceptions on inner pins and the reference pins of the port budgets). The SDC's derates are kept,
  as the chip's own would be.

For each port the script gives four figures in ps, counted from the clock edge at the block's
clock pin. For an input these are the latest arrival that meets setup and the time until which it
must be held, and for an output its latest and earliest clock-to-output. The views' slacks at the
specification's budgets are the flat slacks moved by the difference between the views and the
clean reading. The listings are ``build/LEVEL/readback/ports_CORNER.tsv`` and the summary
``build/readback.txt``.

Run vr5 read back the views of A0 on layout L31 and B0 on ECO run B13, the layouts of release 1.2,
which ``make views`` wrote from the same final files as release call R16, at SS and FF. Every port
was timed in both readings. The views and flat timing differ by at most 3.2 ps for setup (net_tx
outputs) and 2.7 ps for hold (host_ev inputs). At the
ports' budgets the views give, at SS, setup +8.6 ps (A0) and +9.6 ps (B0) on host_rq inputs, and at
FF, hold +6.9 ps (A0) and +0.9 ps (B0) on host_ev inputs, against +9.3 ps and +3.3 ps in flat timing.
Runs vr1 to vr4 below read the views of earlier layouts.

Run vr1 read the views of A0 (layout L22) and B0 (B6) that ``make views`` wrote in the worktree of
the B6 run. Every port that the clean reading timed was timed from the views too, and the reverse,
and no figure of any port differs by more than 1.4 ps. The worst of each interface for B0, as the
views give it, with the difference to the clean flat reading in brackets:

==========  ======  =====  ==============  ==============  ==============  ==============
interface   dir     ports  setup, SS       hold, SS        setup, FF       hold, FF
==========  ======  =====  ==============  ==============  ==============  ==============
host_ev     in      318    994.8 (+0.2)    272.5 (+0.6)    978.8 (+0.3)    184.2 (+0.6)
host_rq     in      125    999.5 (+0.2)    264.6 (+0.4)    978.3 (+0.3)    182.8 (+0.5)
host_cp     in      1      1004.3 (+0.2)   272.5 (+0.4)    989.1 (+0.3)    176.0 (+0.5)
host_rd     in      1      999.5 (+0.2)    281.0 (+0.4)    985.8 (+0.3)    182.0 (+0.5)
net_rx      in      269    875.1 (+0.2)    224.9 (+0.4)    942.4 (+0.3)    167.3 (+0.5)
net_cmd     in      1      818.3 (+0.2)    237.1 (+0.4)    887.9 (+0.4)    162.9 (+0.5)
net_tx      in      1      822.0 (+0.2)    210.2 (+0.3)    881.0 (+0.3)    155.3 (+0.5)
ring_in     in      65     9916.7 (+0.1)   33.9 (+0.1)     9951.3 (+0.1)   32.4 (+0.2)
ring_id     in      8      9506.6 (+0.2)   32.1 (+0.2)     9752.1 (+0.1)   32.4 (+0.2)
scan_in     in      16     1000.2 (+0.3)   241.2 (+0.4)    1000.4 (+0.3)   171.8 (+0.5)
host_rd     out     337    600.3 (+1.1)    432.1 (+0.2)    340.2 (+0.9)    251.7 (+0.1)
host_cp     out     19     569.8 (+0.8)    430.7 (+0.4)    322.4 (+1.0)    252.7 (+0.3)
host_ev     out     1      528.6 (+0.8)    435.2 (+0.4)    302.9 (+0.7)    257.3 (+0.2)
host_rq     out     1      590.2 (+0.7)    440.6 (+0.3)    334.5 (+0.9)    260.7 (+0.2)
net_tx      out     310    701.4 (+1.0)    448.3 (+0.3)    390.9 (+0.9)    258.1 (+0.2)
net_cmd     out     59     659.2 (+0.8)    444.3 (+0.4)    359.2 (+1.0)    255.3 (+0.3)
net_rx      out     1      750.0 (+1.2)    533.3 (-0.1)    434.8 (+1.0)    295.5 (+0.2)
ring_out    out     65     344.6 (+0.4)    199.4 (+0.2)    172.9 (+0.2)    102.9 (+0.1)
scan_out    out     16     729.8 (+0.9)    280.4 (+0.2)    415.1 (+0.6)    139.7 (+0.1)
==========  ======  =====  ==============  ==============  ==============  ==============

The single ports are the ready pins. A0's differences lie in the same range (largest 1.4 ps, on
net_tx outputs at SS), and its inputs' hold figures are 5 ps lower, since its constraints carry
5 ps of hold uncertainty against B0's 10. So the views give outputs' latest clock-to-output up to
1.4 ps later and inputs a hold need up to 0.7 ps longer than the layout, which is pessimistic for
the chip. They allow inputs up to 0.9 ps more for setup (net_rx, A0 at SS) and give outputs'
earliest clock-to-output up to 0.4 ps later, which is not. At the budgets the worst slacks of B0's
ports move accordingly: setup at SS from +15.2 to +15.4 ps on host_ev inputs and from +26.3 to
+25.2 ps on host_rd outputs, hold at FF from +8.7 to +8.1 ps on host_ev inputs and from +8.8 to
+8.6 ps on ring_in and ring_id.

Run vr2 read back A0's views of layout L27 (commit 227ed71, the A0 of release 1.1), written by
``make views-ece`` in a worktree of that commit, at SS and FF. Every port was timed in both readings,
and no figure differs by more than 1.5 ps for setup (net_tx and net_cmd outputs at SS) or 0.8 ps for
hold. Run vr3 read back B0's views of ECO run B12 on L27 (commit 9a2ca06), written by ``make -j 3
views-ece_b0`` in a worktree of that commit, at SS and FF in the same way: every port was timed in
both readings, and no figure differs by more than 1.5 ps for setup (net_tx outputs at SS) or 0.8 ps
for hold. At the ports' budgets B0's worst slacks are, at SS, setup +11.1 ps on host_ev inputs and
+54.1 ps on host_rd outputs, and at FF, hold +8.1 ps on host_rq inputs and +8.4 ps on ring_in
inputs (the views' own readings). Run vr4 read back B1's views of ECO run E6 (the scripts of commit
13996ba), written by ``make views-ece_b1`` at commit 3fa21aa, at SS and FF in the same way: every port
was timed in both readings, and no figure differs by more than 1.5 ps for setup (net_tx and
net_cmd outputs at SS) or 0.8 ps for hold. Its worst hold at FF is +3.7 ps on the host_cp input in
the views' reading.

Three things are not carried by the views and must be set at the chip:

- The views' clock-to-output arcs hold no derate. A first reading without the SDC's derates gave
  outputs' latest clock-to-output up to 34 ps earlier and their earliest up to 28 ps later than the
  layout at SS, so the chip must apply its own 5% derates, early and late, to the block's instance.
- core_rst_n and ring_rst_n have setup arcs to both clocks in the views, but no delay in the
  hand-off SDC, and the block's bound from them to the clear pins is an exception that the views
  leave out. Neither the views nor the clean reading times them. In the flat reading they meet that
  bound of one core period with at least 300.8 ps to spare at SS.
- The port budgets count from a register clock pin inside the block, and flat timing credits the
  clock path that a launching register shares with that pin. Under the level's own constraints that
  made one output's earliest clock-to-output in B0 at FF read 5.7 ps later (host_rd_valid), which
  the views cannot give. The comparison is made against the clean reading for that reason.

test_mode and scan_en are held by case analysis in functional use and have no path in any reading.


What is delivered
=================

The repository holds the RTL, its testbench, the protocol models, the constraints by mode, the
sign-off configuration, the project's own checks, these documents, the A0 flow from synthesis
through scan insertion, placement, clock tree and routing to GDS, and the rules that write the
hand-off views. The SRAM macros are empty cells in the GDS, because the kit has no layout for them.

B0 is built by the ECO in ``eco/`` from A0's routed database, with its own constraints, and has
views of its own.

Not delivered, or not yet built:

- LANES = 16, since the block is built for 32 lanes only,
- the fallback that moves the accumulator write-back two cycles later, with its reservation table.

The hand-off views were written on layouts L14, L21, L22, B4, B5 and B6. No chip-level run has read
them. Run vr1 read back the functional views of L22 and B6 at SS and FF in a one-instance wrapper,
under Views read back above, and the scan shift views and the TT views have not been read back.

The README lists the targets against the measured results and the runs that made them, and says
whether the block is signed off.
