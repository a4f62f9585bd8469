=========================
Wiarton-ECE design review
=========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and
reviewed again in a second round. Each finding below comes with the case that fails under the plan as
it stood. Every finding was accepted and the plan was changed. DR-1 to DR-10 come from the first round
and R2-1 to R2-5 from the second. DR-11 to DR-15 come from a review of the plan for revision B1 against
the released specification, interface and sign-off configuration.

The last column names the testbench run (``+test=NAME``) or flow run that covers the finding. A run
marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - At LANES = 16 data reaches net_tx at half rate. If parity could only go between packets, a page
       would take 288 to 320 cycles, not the 256 that the requirements allow.
     - medium
     - Every net_tx beat carries its whole header, so parity beats may interleave and fill idle egress
       cycles.
     - ``+test=workload`` (eviction figure at LANES = 32). LANES = 16 is not built, so its figure is
       planned.
   * - DR-2
     - With eight packets and two statuses a page, each bank needs 128 accesses in 130 cycles. A
       write-back five cycles after the read pushed the beat after each status onto a write cycle, and
       read return fell to about 88%.
     - medium
     - Write-back at t + 1, so a status costs no stall. The rebuild buffer of R2-5 then holds the rate
       in this case too.
     - ``+test=workload`` (``read_cycles_per_beat`` and ``read_cycles_per_beat_cancel``)
   * - DR-3
     - The ring has no back-pressure, and one handshake takes about six ring cycles while an entry
       arrived in two. Back-to-back writes, or writes during a core reset, were lost and packets went
       to wrong nodes.
     - medium
     - One response flit per request, one request outstanding, busy for a second request, error during
       a core reset. One register holds one node number.
     - ``+test=ring``, ``+test=core_reset``
   * - DR-4
     - Seven data splits are admitted and passed on, then P, Q and D7 fail. No beat is left to carry an
       end flag, the slot is never freed, and 32 such pages stall host_rq for good.
     - high
     - Every page ends with one record on host_cp, and the slot is freed when all ten splits have
       answered and the record is accepted.
     - ``+test=failures``
   * - DR-5
     - After a core reset alone, a response owed from before the reset is folded into a new page that
       reuses the slot, and a packet cut by the reset shifts its beats into the wrong rows.
     - high
     - The network side shares core_rst_n, each read gets exactly one response and a cancel none, and
       a packet that is not 16 beats long is a protocol error that fails its page.
     - ``+test=core_reset``, ``+test=protocol``
   * - DR-6
     - After power-on or a core reset, a page naming an entry that the ring has not loaded sends all ten
       packets to node 0.
     - high
     - A valid bit per entry, cleared by core reset. A page or read on an invalid entry ends with an
       error completion and sends nothing. STATUS tells software to reload.
     - ``+test=table``, ``+test=core_reset``
   * - DR-7
     - Closed to A0's 150 ps and 5 ps alone, about 1,000 macro write-data nets and many XOR nets sit
       between 100 and 150 ps, and thousands of paths within 10 ps of hold at FF, all left to an ECO
       limited to 3,000 cells.
     - high
     - The A0 flow repairs slew to about 90 ps and hold to about 10 ps at FF as margins, while A0's
       constraints keep the specification's limits. No x1 register or xp gate drives a macro input.
       A0 is not closed while the predicted ECO exceeds 1,500 cells.
     - Predicted-ECO check of each closing run (``make check-eco-size``): 13 cells on the routed
       layout of run L6. The ECO record is planned, since B0 is not built.
   * - DR-8
     - The 64x256 macro's data pins fill every M4 track. With the north row flush against a core of
       674 rows, every pin is 12 nm off track and each wire to a pin sits 12 nm from the next pin.
     - high
     - Every macro's y origin is snapped to a multiple of 0.048 um, which puts all pin centres on
       their tracks.
     - CI floorplan check of every macro pin against its track (``make check-floorplan``), and the same
       check on a decode macro moved by 12 nm, which must fail (``make check-floorplan-fails``)
   * - DR-9
     - The loop closes in about 590 ps at SS, so a write-back five cycles after the read only adds about
       2,000 flops per accumulator and fills the decode channels to about 80% after repair.
     - medium
     - Write-back at t + 1, with t + 3 as the fallback if placed timing disagrees. Channels of 15 to
       20 um, set from the first placement.
     - Placed slow-corner timing of the loop paths: +105 to +361 ps in runs P1 to S2, so the t + 3
       fallback is not needed
   * - DR-10
     - Gated clock branches are balanced coarsely, and one buffer level between subtrees is about 45 ps
       at SS, against a port-register window of 47 ps around the mean arrival.
     - medium
     - After the tree is built, each gate's subtree latency is measured and the faster gate outputs
       are padded until the port registers sit within about 30 ps at SS and FF.
     - The sign-off command's clocks check, which holds the port registers within 5% of the period or
       30 ps of their mean arrival at every corner. It passed in runs W1 to W3.
   * - R2-1
     - A page fails after some of its data beats are admitted. If the error record went out at once,
       it could overtake those beats on the way to host_rd, and the host would see data of a page it
       had already closed.
     - high
     - A failed page admits nothing more and cancels its outstanding splits. Its record is offered
       only after host_rd has accepted every beat already admitted, and the host port holds a record
       while a read beat it has taken still waits at the pins.
     - ``+test=failures``, ``+test=protocol_model``, and the read protocol model (``make model``)
   * - R2-2
     - The host reads a key while its eviction is still on the way, or the network serves a node's
       read before an earlier packet to that node has arrived. The read then returns old data with
       no error.
     - high
     - No block logic. The host must not read or re-evict a key before that eviction's completion,
       and the network must deliver a node's reads after all earlier packets to that node. Both rules
       stand in the specification and the integration notes.
     - None in the block. The testbench keeps both rules: it reads evicted pages only after their
       completions, from a network model that has stored every packet it took.
   * - R2-3
     - An entry had one valid bit, set by the write of its last node number. A core reset in the middle
       of a table load cleared the bit, and the writes after the reset set it again, so the entry
       looked valid although the node numbers written before the reset were lost.
     - high
     - One written bit per node number, cleared by core reset. An entry is valid only when all ten are
       set.
     - ``+test=table``, ``+test=core_reset``
   * - R2-4
     - A packet of 15 or 17 beats failed its own page, but nothing kept its cut-short beat or its
       seventeenth beat out of the banks. Such a write could land in rows that the next healthy page
       uses, and corrupt it without an error.
     - high
     - The write-back of a beat whose last comes early is suppressed, beats after the sixteenth get no
       bank access, and the packet's page fails.
     - ``+test=protocol``, and the decode pipeline model (``make model``)
   * - R2-5
     - With two data nodes down, or with effective cancels, the banks have 2 spare accesses in 130
       cycles and host_rd is busy with pass-through data while the rebuilt beats wait. Without a buffer
       the read return rate falls below one beat per cycle.
     - medium
     - A rebuild buffer of 32 beats holds one page's rebuilt beats until host_rd has a free cycle. It
       costs about 8,200 flops beyond the first estimate of 50,000 cells.
     - ``+test=workload`` (``read_cycles_per_beat_two_down`` and ``read_cycles_per_beat_cancel``).
       Still missed: 1.069 and 1.053 cycles a beat in run F3, listed as pending.

Reset lengths and the reset cases of both domains are covered by ``+test=reset_min``,
``+test=core_reset`` and ``+test=ring_reset``. Back-pressure on every stream is covered by
``+test=backpressure``.

Third round: the rebuild hand-off
---------------------------------

The 64-beat rebuild buffer, its four contexts and the hand-off of the closing packet's syndromes
were reviewed once more, from the requirements and the changed specification only. Each case below
held against the specification as it then stood. R3-8 and part of R3-9 were not changed and stand
as listed weaknesses.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - A page is handed off and the next page's closing packet follows at once. The solver's ready is
       registered and the first page is still held, so the second page falls back to row reads, and
       a run of such pages keeps the solver on the slow path.
     - high
     - The sustained window measures whether the rate holds with this behaviour. It does: 1.000 with
       cancels and with two data nodes down (run RR5).
     - ``+test=protocol`` (closing packets 0, 1 and 2 status beats apart, with the outcome printed),
       ``+test=workload``
   * - R3-2
     - 8,600 more flops with a load multiplexer each, and a 32-entry read select, take the cell count
       and the utilisation of the fixed outline far above the plan.
     - high
     - The buffer's entries are written through clock gates of their own. Synthesis gives 88,865
       cells (run S4) against 121,158 with multiplexers (run S3).
     - Synthesis S4, layout L26 (record *Layout of the 64-beat rebuild buffer*)
   * - R3-3
     - No place is given for the buffer, and a quarter of it does not fit a decode channel.
     - medium
     - Holding it in the west band failed (L25). The placer spreads it over the band between the
       decode and encode macros and east of the last decode slice, and the specification says so.
     - Layouts L25 and L26
   * - R3-4
     - A rebuild offer is taken one cycle after a hand-off, or the reverse, because both readies are
       copies of the solver's state a cycle old. The offered page's rows land behind the held page,
       and dropping that page loses them.
     - medium
     - Both readies are loaded from the solver's next state, and no offer is taken while a handed-off
       page is held.
     - ``+test=protocol`` (an offer and a hand-off 0 to 8 cycles apart, closing packets of 16, 6 and
       17 beats), decode pipeline model (counterexample CE-2 of record *Decode pipeline model with the
       rebuild hand-off*)
   * - R3-5
     - The decode pipeline model has no hand-off, so its rules on completion and order no longer
       describe the design.
     - medium
     - The model takes pages by hand-off with held, released and dropped beats, and its rules were
       restated.
     - ``make model`` (record *Decode pipeline model with the rebuild hand-off*)
   * - R3-6
     - When P or Q closes the page, host_rd carries none of the closing packet's beats, and nothing
       says whether a one-beat status-0 response raises a hand-off offer.
     - low
     - The specification states both: a parity closing packet is handed off like a data one, and a
       one-beat status-0 response is never admitted and raises no offer.
     - ``+test=protocol_model`` (P closing packets of 2 and 16 beats, a one-beat status-0 response as
       the would-be eighth admission)
   * - R3-7
     - A P or Q closing packet seems to read no metadata, so the handed-off page's context would have
       no host address or tag.
     - low
     - The wording was wrong, not the design: the first beat of every packet reads the metadata at t
       and t + 1, and the context takes address and tag from there.
     - ``+test=protocol_model`` (a short P closing packet followed at once by a data packet)
   * - R3-8
     - A page with one data split missing needs 16 beats of room, but the hand-off asks for 32, so
       such a page can fall back when it would fit.
     - low
     - Not changed. The rate goals are met without it (run RR5).
     - Listed weakness
   * - R3-9
     - Waiting pages are offered lowest slot first, and no bound from a page's close to its
       completion is given, so a page in a high slot can wait while lower slots keep completing.
     - low
     - The order is stated. No bound is specified. The workload run reports the mean and longest
       close-to-completion time of each sustained phase.
     - ``+test=workload`` (notes only, no limit)
   * - R3-10
     - The hand-off tap adds a load to the fold's write-data nets, which are the B0 transition risk.
     - low
     - The tap leads from the write data to a multiplexer in front of the solver's syndrome register,
       outside the loop. Setup and transitions are judged on the layout.
     - Layout L26, the predicted-ECO check, B0's transition repair
   * - DR-11
     - B0's configuration included A0's locked limits, since B0 had none of its own, and an included
       file cannot set a second value. Sign-off therefore judged B0's transitions against 150 ps, and
       the 100 ps stood only in B0's constraints and an own check.
     - high
     - B0 and B1 each have locked limits of their own, A0's with 100 ps on signal nets and 10 ps of
       hold uncertainty, and each configuration includes its own. The pending row and the own check
       that stood in for the command go.
     - Run xb0 (A0 under B0's configuration fails on its 141 ps), B0's sign-off in release call R15
   * - DR-12
     - A count of rebuilt pages measures nothing: with ten healthy nodes P or Q is among the first
       eight arrivals on most pages, so a data split is rebuilt on nearly every read, and a 16-bit
       count saturates within about 10 ms of full-rate reads.
     - high
     - B1 counts failed split responses (status 2 or 3) and failed read completions, 32 bits, wrapping
       (*Wiarton-ECE interfaces*, section Read statistics).
     - B1 bench runs ``statistics_healthy``, ``statistics_failures``, ``statistics_stray`` and
       ``statistics_ring``, and the proof of the counter's wrap in ``tests/event_count``
   * - DR-13
     - The new flops load leaf clock nets whose buffers cannot change. That delays every register on
       them and raises clock slew, while B0's hold ends at FF are within a few ps of 10 ps of
       uncertainty and port registers sit in a 47 ps window.
     - high
     - Leaf nets are chosen by measured load and hold slack, never one that clocks a port register,
       and the ECO repairs hold and transition at any end that the change moved. The record gives
       clock-pin slew, port window and hold before and after.
     - B1's sign-off (planned), the ECO record ``eco_b1``
   * - DR-14
     - All new flops on the nearest chain would lengthen it by their number, against chains 0 to 14
       balanced to within one flop, and an odd count inverts a chain of SDFH flops.
     - medium
     - The new flops are spread over the core chains, which stay within one flop of each other, and a
       run of odd length ends in an inverter.
     - The scan shift check on B1
   * - DR-15
     - A define in the released RTL would change the sources that A0 and B0 are rebuilt from, and leave
       the released bench without the counts.
     - high
     - The RTL, bench and model changes are a patch (``eco/b1.patch``) that make applies to a copy for
       B1. A0 and B0 rebuild byte for byte.
     - A0's and B0's checksums in B1's release call (planned), B1's bench, coverage and mutants on the
       patched copy
