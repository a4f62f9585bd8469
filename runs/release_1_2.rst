Release 1.2: strays judged in pin order, derated macro checks
==============================================================

A review of release 1.1.1 found four faults. A stray or duplicate response that waited in the
block while host_rd held back pass-through beats was judged against its slot only when the slot
tracker took it, so a read that took the slot meanwhile received the stray's beats as its own data.
The constraints derated the typical-only macros' delays but not their setup and hold checks, so
every signed-off figure at the 13 macros' inputs held 50 ps where the timing budgets count 55. B0's
final netlist was never shifted through its chains. The cell count in the limits was a ceiling of
174,000, which the sign-off command reads as a planned size and passes up to 1.5 times.

Changes
-------

- RTL (commit 0355311): ``net_port`` frames the responses at its input buffer's input and output
  as the tracker does and counts the first beats between the two, and ``slot_tracker`` holds its
  request ready low while that count is not zero. No slot is then allocated while a first beat that
  net_rx took waits to be judged, so it is judged against the owner that its slot had at the pins. A
  release goes on, since a free slot's response is stray as well. Read return is not held.
- Bench (commit 86106a1): two directed cases, one at the end of the protocol run (a stray for free
  slot 1 behind host_rd while read B takes slot 1) and one at the end of the protocol_model run (a
  duplicate of an answered split behind host_rd while its slot is freed and taken by read B). The
  reference model already judged responses at the pins, so it was not changed.
- Constraints (commit c876f82): ``set_timing_derate -late -cell_check 1.10`` and ``-early
  -cell_check 1.10`` on the three macro cells in both modes, which B0's constraints read.
- Flow (commit 986dcbe): setup repair at global route drives some wires between the encode
  channels across two macros, where the transition repair finds no site. Such a wire now gets a
  buffer at the lower edge of the macro below its middle (``split_macro_wires``).
- Checks (commit 6314456): ``check-scan-b0`` shifts B0's final netlist through A0's chain listing,
  and ``check-scan-b0-fails`` must see it refuse a bypassed flop. Both are part of ``checks-b0``.
- Limits (commit 2dca325): the three locked limits files, with ``cells = 89000``.
- B1 left the build, the views and CI. Its ECO was laid out on the B0 of commit 7796628, and its
  scripts run from that commit only.

The stray cases
---------------

Run st1 is the bench with the two new cases on the RTL of release 1.1.1 (tree of 2dca325 with the
new bench). Both cases fail, and the other ten runs pass::

    test protocol seed 1 period 0.943 ns
    note: stray for free slot 1 queued behind host_rd when a read takes the slot: stray taken 2 cycles before the read was accepted
    BENCH FAIL: tag 3613 split 5 beat 0 on host_rd before it was received or rebuilt (cycle 47894, 45164514)
    test protocol_model seed 1 period 0.943 ns
    note: second answer of split 3 queued behind host_rd when its slot is freed and taken again: second answer taken 10 cycles before the read was accepted
    BENCH FAIL: tag ef97 split 3 beat 0 on host_rd before it was received or rebuilt (cycle 61991, 58457985)

Run st2, the same with the RTL change, passes 16 of 16 bench items. Without the stop at the first
error, each case on the old RTL also sent 32 wrong rebuilt beats and completed the read with error
0 after 112 of its 128 beats. The stray count read over the ring matched the model in both cases
on the old RTL, because the block counted the read's own late answer as stray instead. The bug is
caught by the host_rd and completion checks, not by the count.

Run f25 (``make function`` at 86106a1): lock, design, bench 16 of 16, coverage 99.82% of lines and
99.80% of branches, mutants 100% and 100%, and the read figures 160, 1.000, 1.000 and 1.000
cycles. One branch is no longer reached: in ``slot_tracker``, a rebuild offer from the engine that
finds the offer register taken. It was reached in release 1.1.1's runs, and no test was added for it.

Case 1 depends on the block's queue depth: host_rd must fall at beat 14 of read A's packet, and one
beat later the old RTL judges the stray before B takes the slot, so the case would pass without
finding the fault. Case 2 lets host_rd take one beat every eight cycles until net_rx has taken the
duplicate's first beat, because with host_rd held low throughout the block holds only about ten
beats and never takes it. Only seed 1 ran in the sign-off command.

Macro checks
------------

Run mc31 timed the 2,302 macro input pins of L31 in the layout program, on its own extraction, with
and without the check derates:

==================================  =============  ===================
worst at macro inputs               check derates  without check derates
==================================  =============  ===================
hold, func, FF                      +22.4 ps       +27.4 ps
setup, func, SS                     +102.9 ps      +107.9 ps
==================================  =============  ===================

The worst hold end is ``u_slot_tracker.u_sram_meta.u_macro/wdata_in[18]``, whose library hold time
reads 55.00 ps with the derate and 50.00 without. The sign-off command reads the constraints as
written (``effective.sdc`` of each timing run)::

    set_timing_derate -cell_check -early 1.100000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
    set_timing_derate -cell_check -late 1.100000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]

Layouts
-------

Run L31a took the RTL of release 1.1.1 with the check derates to global route: setup +2.6 ps, hold
+14.0 ps, and 11 pins over 150 ps. Run L31b took the changed RTL through routing: setup +8.8 ps,
hold +6.5 ps at FF, no DRC, and 6 pins over 150 ps at SS, worst 194.5 ps. Each was a wire of about
77 um from a setup repair inverter west of the encode P bank 1 macro to a load east of the Q bank 0
macro. A second transition repair on L31b's global routes (a probe, not kept) left 9 of the 10 pins
then over 150 ps. The two macros stand
keep-out to keep-out, so no site lies under the wire.

L31 (commit 986dcbe) buffers such wires at the macros' lower edge. At global route 46 wires were
split and 24 pins over 90 ps were left to repair, none of them over 150 ps. After routing:

==========================  ===============  ===============
figure, layout program      L31b             L31
==========================  ===============  ===============
setup, func, SS             +8.8 ps          +9.0 ps
hold, func, FF              +6.5 ps          +6.6 ps
pins over 150 ps at SS      6, worst 194.5   0
router DRC                  0                0
cells                       138,021          138,067
==========================  ===============  ===============

B0 ECO run B13 (commit 986dcbe, ``make b0`` on L31) needed no hold buffer, since no end missed
15 ps at FF. Its five rounds split seven nets and grew one driver, and it ended with 0 pins over
100 ps: 76 cells added, 86 resized, 4 moved, largest move 0.108 um, setup +9.5 ps and hold +4.6 ps
on its own extraction.

Sign-off groups on the new layouts, before the release call: run q31 on L31 (``--only
slack,electrical,sdc``) passed slack (45 of 45) and electrical (13 of 13), setup +8.8 ps at SS, hold
+11.1 ps at FF, worst transition 143.5 ps (limit 150). Its sdc check was ended after 35 minutes,
before it gave a result, to free memory for the release call. Run qb13 on B13 (``--only
slack,electrical``) passed both: setup +8.6 ps, hold +6.1 ps with 10 ps of uncertainty.

Own checks on L31 and B13 (run K31, ``make -k checks-placed checks-final checks-b0`` at 986dcbe,
exit 0)::

    PASS scan_shift: 16 chains, 32124 flops (203 to 2129 a chain), at least 64 bits each arrive at scan_out after exactly the chain length
    PASS reset_x: 0 of 26 outputs unknown in 348 samples over 300 ns after a 50 ns reset
    PASS slvt_share: 6919 of 138067 cells SLVT (5.0%), LVT 13031, RVT 118117, limit 25%, in ece.def
    PASS utilisation: 63.2% of the core (cells 20552 um2, macros 17694 um2, core 60529 um2), floorplan target 52%, bound 65%; densest 20 um bin 66.5% at (182, 182) um, bound 80%
    PASS eco_size: 18 predicted cells, budget 1500: 16 signal nets over 100 ps at SS, 2 endpoints under 10 ps of hold at FF
    PASS eco_change: 76 cells added, 86 resized, 0 removed (162 of 3000 allowed), 0 renamed, 5 moved, largest move 0.108 um (rebuffer36732), die and power grid unchanged
    PASS hold_area: 16391 hold buffers, 1298.7 of 22473.0 um2 of cells (5.78%), limit 10%, in ece.def
    PASS slvt_share: 6974 of 138143 cells SLVT (5.0%), LVT 13044, RVT 118125, limit 25%, in ece.def
    PASS scan_shift: 16 chains, 32124 flops (203 to 2129 a chain), at least 64 bits each arrive at scan_out after exactly the chain length

The last line is B0's final netlist. Its failing case, chain 4 with a flop bypassed, was refused
(``FAIL scan_shift: 1 of 16 chains do not shift their pattern through in exactly their length``).
B0's final netlist is equivalent to the RTL (eqcheck, exit 0).

Release call R16
----------------

R16 is ``make signoff SIGNOFF_TOGETHER=1 SIGNOFF_FLAGS=--release`` in a fresh clone of 7d112e0, with
``build/`` a link to an empty folder and nothing else of ours running beside it. It began at 00:36
UTC. Synthesis and the A0 flow wrote L31 again, and the B0 ECO ran B13's rounds. The final files of
both levels equal those of the working build byte for byte (sha256):

=====  ==================  ==================
level  final DEF           GDS
=====  ==================  ==================
A0     2e583302e589b9fe..  536f1d3cfdd9519d..
B0     1cf144d6e063c5ea..  fa465453da8cdfbd..
=====  ==================  ==================

A0's run ended at 02:47 (``build/signoff/full.log`` of the clone)::

    PASS  lock, size, design, structure, equiv, placement, lvs, crossings, grid, coverage, bench,
          electrical, parasitics, slack, corners, power, rtl, ir, gatesim, routing, macros, drc,
          mutants, exceptions, constrained, clocks, sdc, goals (5 of 5)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ece: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report has verdict PASS, release true and an empty ``not_run``. Its main items::

    size            88173 cells (at most 1.335e+05), buffers and ties aside; 89000 planned
    setup/func/SS   0.008828 ns (at least 0), host_rq_key[23] to u_host_port.rq_main[43]$_DFFE_PP_/D
    setup/shift/SS  0.47059 ns (at least 0), core_rst_n to u_ring_if.u_core_reset_sync.first_stage$_DFF_P_/D
    hold/func/FF    0.011131 ns (at least 0), u_slot_tracker.free_select[0]$_DFF_P_/QN to u_solver.u_rebuild_buffer.first_beats[953]$_DFF_P_/SI
    slew/func/SS    0 pins over; worst _103364_/A 0.1435 ns (at most 0.15)
    port_skew/func/SS/core_clk  0.028688 ns (at most 0.04715), u_enc_acc.beat_index[4]$_SDFF_PP0_/CLK at 0.3872, mean 0.3585; 0 of 2216 port registers over
    slew/func/TT    25.721 ps (at most 60), u_host_port.ev_main[47]$_DFFE_PP_/CLK; 0 of 32130 pins over
    drop/VDD        2.1617 % (at most 3), 15.1 mV at _132400_ (238.599, 9.99)
    drop/VSS        2.0586 % (at most 3), 14.4 mV at _132400_ (238.599, 10.26)
    record          power_mw 135.47, recorded as 135.31 (within 2.71); synth_cells 89040, recorded as 88865

Coverage was 99.82% of lines and 99.80% of branches, mutants 100% and 100%, gatesim 24 of 24, and
the read figures 160, 1.000, 1.000 and 1.000. The figures lie within 2% of ``runs/signoff.csv``
(record 19 of 19), so the file stays as it is.

B0's run went beside A0's, as ``SIGNOFF_TOGETHER=1`` sets it up. The machine's memory, sampled every
30 s, reached 46.4 GB at 02:11, and at about 02:19 the kernel ended B0's run, the one marked to go
first, after 20 of its checks had passed (slack, electrical and gatesim 24 of 24 among them). The call therefore ended
with exit 2. The own checks of both levels (``build/checks.log`` of the clone) all passed, and each
bad case was refused, with the same lines as run K31 above. B0's final netlist is equivalent to the
RTL (eqcheck, exit 0).

Run R16b is B0's whole sign-off alone, ``signoff run signoff/ece_b0.toml -j 4 --release`` (the
command that ``make signoff`` gives it) on the same clone and build, started at 02:40 after the
orphaned timing sessions of the ended run had been stopped. It ended at 04:42 with exit 0
(``build/signoff/full_b0_2.log`` of the clone)::

    PASS  lock, size, structure, design, equiv, placement, crossings, coverage, frozen, lvs, grid,
          parasitics, electrical, slack, corners, bench, rtl, power, macros, gatesim, ir, routing,
          exceptions, constrained, clocks, sdc, drc, mutants, goals (5 of 5)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ece_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report has verdict PASS, release true and an empty ``not_run``. Its main items::

    setup/func/SS   0.008573 ns (at least 0), host_rq_key[23] to u_host_port.rq_main[43]$_DFFE_PP_/D
    setup/shift/SS  0.47016 ns (at least 0), core_rst_n to u_ring_if.u_core_reset_sync.first_stage$_DFF_P_/D
    hold/func/FF    0.006126 ns (at least 0), u_slot_tracker.free_select[0]$_DFF_P_/QN to u_solver.u_rebuild_buffer.first_beats[953]$_DFF_P_/SI
    slew/func/SS    0 pins over; worst rebuffer48629/A 0.09839 ns (at most 0.1)
    port_skew/func/SS/core_clk  0.028795 ns (at most 0.04715), u_enc_acc.beat_index[4]$_SDFF_PP0_/CLK at 0.3875, mean 0.3587; 0 of 2216 port registers over
    slew/func/TT    25.721 ps (at most 60), u_host_port.ev_main[47]$_DFFE_PP_/CLK; 0 of 32130 pins over
    drop/VDD        2.1624 % (at most 3), 15.1 mV at _132400_ (238.599, 9.99)
    drop/VSS        2.0596 % (at most 3), 14.4 mV at _132400_ (238.599, 10.26)

Power at TT is 135.5 mW, coverage 99.82% and 99.80%, mutants 100% and 100%, gatesim 24 of 24. CI ran
beside it (run C20), and the machine's memory stayed under 33 GB.

CI
--

``.ci/run`` on clean clones with an empty HOME: run C19 (commit 86106a1) passed in 8 min 25 s,
beside the sign-off groups q31 and qb13, and run C20 (commit 2e1d46b) passed in 9 min 40 s, beside
R16b. Both printed bench 16 of 16, coverage, mutants, early sign-off and the floorplan check with
its failing case as passed.

Views
-----

Run vr5: ``make views`` and ``make views-readback`` in the working build, whose final files equal
R16's. Every port was timed from the views and from flat timing at SS and FF, and the two differ by
at most 3.2 ps for setup (net_tx outputs) and 2.7 ps for hold (host_ev inputs). The worst port hold
in the views' reading is +0.9 ps for B0 on host_ev inputs at FF (+3.3 ps in flat timing).


Not run or open
---------------

- One branch of ``slot_tracker`` is no longer reached by the bench (coverage 99.82% of lines and
  99.80% of branches, against 100% in release 1.1.1): a rebuild offer from the engine that finds the
  offer register taken. No test was added.
- The stray cases depend on the block's queue depth, as described above, and ran with seed 1 only
  in the sign-off command.
- The bench allows net_rx_ready to be low in any of the eight cycles after a one-beat status-0
  response, and does not check the interfaces' rule of one cycle within five.
- ``SIGNOFF_TOGETHER=1`` no longer fits the machine's memory: R16's B0 run was ended by the kernel,
  and B0 was signed off by R16b alone.
- A0 and B0 keep the double take of a net_rx beat held across the end of a core reset.
- B1 was not rebuilt on B13. Its patch predates the change to stray handling, and it runs only from
  commit 7796628.
- q31's sdc check was ended before it gave a result; R16's sdc check on the same layout passed.
