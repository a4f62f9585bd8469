Sign-off of A0 and B0 for release 1.1
=====================================

Release 1.1 is signed off for A0 and B0. The release call R14 (``make signoff SIGNOFF_TOGETHER=1
SIGNOFF_FLAGS=--release`` on a clean clone of 1b6bde3 with an empty ``build/``, nothing else running
on the machine) rebuilt both revisions from the RTL and ended ``SIGNOFF PASS ece`` with 29 checks
passed and ``SIGNOFF PASS ece_b0`` with 30, the record check among them, and every own check passed
(section Release call R14). The call before it, R13 on 6ea7c10, passed A0 but lost B0's run to the
kernel for lack of memory (section Release call R13).

The two release calls before, R11 and R12, found two faults, and R12's sign-off of A0 also showed
the audit checks timing out and the record still holding release 1.0's figures:

- the sign-off's comparison of the netlist with the RTL could not read the rebuild buffer's storage,
  which is fixed in 227ed71;
- the B0 ECO on the new A0 stopped, first on routing faults and then on transitions over 100 ps.
  Its later rounds now put their cells into free room, and on L27 it converges (ECO run B12).

Since then A0 of the final commit (layout L27) and its B0 (ECO run B12) each passed a whole
sign-off, with ``--record`` and without ``--release``: runs W7 and WB8, ``SIGNOFF PASS`` for both.

Runs R11 and R12
----------------

R11 was the release call on a clean clone of 2973c0e. A0 was rebuilt in 11 minutes and came out
byte for byte as layout L26 (DEF sha256 13e67e85..., netlist 9de13ef4...). The B0 ECO then stopped
before any sign-off ran (B7a below).

R12 was the same call on a clean clone of 0b3b8d9, with the first ECO fix. A0 again came out as L26.
Its B0 ECO finished, but with a 169.3 ps transition (B7b below), so B0's sign-off was stopped when it
had begun, and A0's whole sign-off ran on. It gave::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  design       14 of 14 items passed, 56 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 95 s
    PASS  lvs          7 of 7 items passed, 431 s
    ERROR rtl          0 of 1 items passed, 946 s
    PASS  placement    4 of 4 items passed, 949 s
    PASS  equiv        6 of 6 items passed, 972 s
    PASS  crossings    7 of 7 items passed, 2613 s
    PASS  grid         7 of 7 items passed, 3227 s
    PASS  coverage     3 of 3 items passed, 3236 s
    PASS  bench        16 of 16 items passed, 4334 s
    PASS  parasitics   3 of 3 items passed, 4655 s
    PASS  electrical   13 of 13 items passed, 4655 s
    PASS  slack        45 of 45 items passed, 4661 s
    PASS  corners      11 of 11 items passed, 4661 s
    PASS  power        4 of 4 items passed, 5727 s
    PASS  macros       15 of 15 items passed, 6919 s
    PASS  ir           2 of 2 items passed, 7398 s

The static IR drop read 2.70% on VDD (18.9 mV) and 2.41% on VSS (16.8 mV), against 3% (estimates,
since the macros' power is an estimate), up from 1.86% and 1.82% in release 1.0 (W6).

The first version of this record was written 123 minutes into the run. The run went on and ended
after 9,032 s (151 minutes) with ``SIGNOFF FAIL``; its log, read in full afterwards, gives for the
rest::

    PASS  gatesim      24 of 24 items passed, 7820 s
    PASS  routing      5 of 5 items passed, 8403 s
    PASS  drc          3 of 3 items passed, 8995 s
    PASS  mutants      2 of 2 items passed, 8999 s
    ERROR sdc          0 of 1 items passed, 9032 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 9032 s
    ERROR constrained  0 of 1 items passed, 9032 s
    ERROR clocks       0 of 1 items passed, 9032 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       9 of 15 items passed, 0 s
            fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
            fail bench_read_cycles_per_beat_cancel: 1, recorded as 1.053 (within 0.0211)
            fail bench_read_cycles_per_beat_two_down: 1, recorded as 1.069 (within 0.0214)
            fail cell_area_um2: 22304, recorded as 18497 (within 370)
            fail synth_cells: 88865, recorded as 86770 (within 1.74e+03)
            fail wire_length_um: 1.3146e+06, recorded as 1.1613e+06 (within 2.32e+04)
    SIGNOFF FAIL ece (not signed off): 23 passed; failed: rtl, clocks, sdc, constrained, exceptions, record

Three more faults, beside the RTL comparison, stand out:

- The constraint audit of the functional mode at SS timed out after 60 minutes. Its listing held
  the checks before and after 1,571 of the 1,590 ports when it was ended, so the audit of this
  larger netlist (137,000 cells, 32,000 registers) needs somewhat over an hour a mode. The four
  checks that read it (sdc, exceptions, constrained, clocks) had no result. Release 1.0's audit, at
  about 100,000 cells, finished within the run's 91 minutes. The configuration now sets
  ``patience = 3`` in both levels, which triples every time-out of the sign-off's tools.
- The record check failed because ``runs/signoff.csv`` still holds release 1.0's figures: the new
  RTL has 2,095 more synthesized cells, 21% more cell area and 13% more wire, and the read figures
  are now 1.000 in the sustained window. The file is renewed only by a whole run with
  ``--record``, which has not been made for release 1.1.
- The mutants passed (2 of 2) with one survivor in 30, the equivalent term in the slot tracker's
  hand-off that the bench record describes.

The comparison of netlist and RTL failed to run::

    ERROR rtl          0 of 1 items passed, 946 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/rebuild_buffer.sv:166: ERROR: syntax error, unexpected '@'

The rebuild buffer's storage was an unpacked array written from 256 gated clocks, one process for
each half entry in each slice. The sign-off's reader made that a memory with 256 write ports, which
it cannot model, and its second reader does not take the buffer's assertions. Commit 227ed71 makes
the storage a packed array, written by the same processes. Synthesis gives the same 88,865 cells,
with the registers numbered through the whole array, and the netlist and layout change with the
names. The bench passes on it (16 of 16, figures 160, 1.000, 1.000, 1.000).

Layout L27 and run Q3
---------------------

L27 is the layout of 227ed71 (``make THREADS=6 gds`` in a worktree, 11 minutes). The layout program
reads setup +14.8 ps at SS and hold +9.0 ps at FF after routing, with no router violation, port
registers within 7.7 ps of their mean arrival, 137,520 cells and 67% of the free core. Run Q3,
``signoff run signoff/ece.toml --only rtl,equiv,slack,electrical -j 4`` on L27::

    PASS  equiv        6 of 6 items passed, 88 s
    PASS  rtl          6 of 6 items passed, 180 s
    PASS  electrical   13 of 13 items passed, 848 s
    PASS  slack        45 of 45 items passed, 851 s
    figures: period_ns=0.943 setup_slack_ns=0.014059 hold_slack_ns=0.010348

=============================  ==============  ==============  ==============
figure (Q3, L27)               SS              TT              FF
=============================  ==============  ==============  ==============
setup WNS, func                +14.1 ps        +105.0 ps       +149.8 ps
setup WNS, shift               +476.6 ps       +601.0 ps       +668.8 ps
hold WNS, both modes           +23.3 ps        +16.2 ps        +10.3 ps
worst transition               141.2 ps        139.7 ps        139.3 ps
=============================  ==============  ==============  ==============

The comparison with the RTL proves all 793 outputs, 32,129 registers' next states and 2,316 macro
inputs equal. The worst setup end is host_ev_data[128] to its port register, and the worst
transition is ``rebuffer38976/A``, under A0's 150 ps but far over the 90 ps that the A0 flow aims at
for B0, which is why B0's ECO has so much to do on this layout (record *B0 ECO*).

B0 on the new A0
----------------

B7a to B7e are ECO runs on L26, B8 the ECO on L27. Each is ``make b0`` with the script of its row.

=====  =============================================================  =================================
run    script                                                         result
=====  =============================================================  =================================
B7a    2973c0e: hold repair by the layout program, the margin in      3,974 hold buffers for 5 ends that
       the uncertainty                                                missed, 9,366 nets rerouted, 48
                                                                      router violations, extraction
                                                                      stopped
B7b    00bb0f8: one delay buffer at each missed end, up to three      5 hold buffers, routed clean,
       routing calls a round                                          worst transition 169.3 ps
B7c    B7b with rounds until a repair changes nothing                 still changing 5 cells in round 5
B7d    B7b with rounds until no pin is over 100 ps                    44, 56, 38, 30, 30 pins over
B7e    B7d with a 40% slew margin in the later rounds                 376 router violations in round 2
B8     B7d, and each pin over the limit gets a buffer halfway along   23, 10, 10, 9, 3 pins over in
       its net (on L27)                                               five rounds
B9     8908d21 and later: B8 with eight rounds, the pins still over   23, 10, 10, 9, 3, 2, 3, 4 pins
       left to sign-off (on L27)                                      over; setup -18.1 ps at SS
B10    0a9ef3d with ten rounds, and setup mended in a round by        23, 10, 10, 7, 7, 5, 3, 9, 7, 4
       sizing and threshold swaps alone where a round left it under   pins over (worst 125.7 ps); setup
       0 (on L27)                                                     +11.3 ps, hold +4.7 ps
B11    7204cfd: B10, and a slow net's driver, where it is a buffer    23, 11, 9, 12, 5, 6, 6, 11, 5, 5
       or inverter under x8, grown to x8 before any split; hold       pins over (worst 134.1 ps); setup
       mended in a round by delay buffers where a round takes it      +8.8 ps, hold +4.7 ps
       under 0 (on L27)
B12    48fc102: B11, and the later rounds put their split buffers,    23, 13, 3, 1, 0 pins over; setup
       grown drivers and hold buffers into free room of their rows,   +8.7 ps, hold +4.7 ps; 220 cells
       with no repair of their own, so that no other cell moves (on   changed
       L27)
=====  =============================================================  =================================

B7a shows why the layout program's hold repair is not used: once any end misses, it pads every end
that meets hold narrowly. Five ends missed 15 ps at FF (scan inputs of the host port's read buffer,
by up to 1.7 ps), and the repair added 3,974 buffers, 3% of the instances, its cap. The router then
left 48 violations over the encode macros, and the extraction refused the layout for its 58
shorts and spacing faults, so the ECO stopped (the message is in ``tools/log_excerpts.rst``).

The script now puts one delay buffer ahead of each capture pin that misses, and repeats that at most
four times. In B7b five buffers closed hold, and the first routing round was clean. The second
round, which repairs transitions on B0's own extracted wires, left 40 violations after one routing
call and none after a second, so a round may now take three calls. In that second call one net was
sent the long way round the crowded area over the encode macros, from x = 111 um to x = 190 um with
jogs up to y = 180 um, and its load read 169.3 ps (``rebuffer49628/A``).

The repair sizes nets by its own wire estimate, which does not see such a detour, so more rounds of
it (B7c, B7d) did not mend the net, and a wider margin (B7e) changed so much in the crowded area
that the router could not finish. B8 gives every load pin that is still over the limit on extracted
wires a buffer halfway along its net. On L27 the pins over 100 ps went from 23 to 3 in five rounds.

B9, with eight rounds, stopped converging: 3, 2, 3 and 4 pins over 100 ps in rounds 5 to 8. The
script now leaves the pins that are still over to the sign-off instead of stopping the build, so
that ``make signoff`` reaches the sign-off of both levels. B9 changed 371 cells of the 3,000 allowed
and moved none more than 2 um (``make check-eco-change check-hold-area``)::

    PASS eco_change: 239 cells added, 132 resized (371 of 3000 allowed), 183 moved, largest move 1.836 um (_101663_), 0 removed, die and power grid unchanged
    PASS hold_area: 16648 hold buffers, 1352.4 of 22556.8 um2 of cells (6.00%), limit 10%, in ece.def

Of the added cells 237 are transition buffers and 2 hold buffers. The layout program's sessions
(``make eco-timing``) read, under B0's constraints:

=============================  ==================  ==================
figure                         A0 (L27)            B0 (B9)
=============================  ==================  ==================
setup WNS at SS, func          +9.9 ps             -18.1 ps
setup WNS at SS, shift         +477.5 ps           +477.7 ps
hold WNS at FF                 +5.7 ps             +4.7 ps
worst transition at SS         151.3 ps            117.2 ps
=============================  ==================  ==================

So B0 of this commit misses setup and B0's transition limit, both listed in ``signoff/pending``.
These sessions read A0 of L27 4.2 ps worse for setup and 10.1 ps worse for transitions than the
sign-off command did in Q3 (+14.1 ps, 141.2 ps).
The cause lies in A0: L27 ends with 44 nets over 100 ps (worst 141.2 ps in Q3), although the A0
flow aims at about 90 ps so that B0 has little to repair, and those nets cross the crowded area over
the encode macros, where every reroute finds a detour. The next step is to close A0's transitions
on extracted wires in the A0 flow, and to give the band over the encode macros room, rather than to
add rounds to the ECO.

B10 and B11 mend B9's setup miss: a round whose splits and reroutes leave setup under 0 now repairs
it by sizing and threshold swaps alone (no buffer, no change to the clock tree), and setup ends at
+11.3 ps (B10) and +8.8 ps (B11) in the ECO's own session on extracted wires, where B9 read -18.1 ps
(the miss was two write-back ends of the P bank 0 macro, ``wd_in[154]`` and ``wd_in[156]``). The
transitions still do not converge. In round 9 of B10 a split took setup to -63.4 ps for a round
before sizing brought it back. B11 grows small drivers first, since after B10 the pins over the limit
were mostly on weak buffers that the repair had chosen for the short wire that it estimated, while
the router had laid them round detours (``load_slew42572``, a BUFx2, on 87 um of wire for a 30 um
span). That changed which nets missed, not how many: each round's reroutes in the crowded band
send other nets round. B11 changed 446 cells of the 3,000 allowed (273 added, 2 of them hold
buffers, 173 resized) and moved none more than 1.620 um (``make checks-b0``: eco_change, hold_area
5.99%, SLVT 5.3%, B0 limits, all pass).

The count of rerouted nets gave the cause: each of B11's later rounds moved some 70 cells out of
the way of new and grown ones and routed some 150 nets again to mend 5 to 12 pins, and in the
crowded band some of those 150 went round. B12 finds, for each cell that a later round adds or
grows, free sites in its row or the rows near it (a step along the row counting twice, so that a
buffer for a wire over a macro goes beside the macro's lower edge below the wire's middle rather
than into a channel at one end), and leaves out the later rounds' own repair, which placed cells
where others had to give way. Its later rounds moved no other cell and routed 45, 20, 4 and 2 nets
again, and the pins over 100 ps went 23, 13, 3, 1, 0 in five rounds, in 9 minutes. B12 changed 220
cells of the 3,000 allowed (140 added, 2 of them hold buffers, 80 resized) and moved none more
than 1.134 um (``make checks-b0``: eco_change, hold_area 6.00%, SLVT 5.2%, B0 limits, all pass).
The ECO's own session on its extracted wires reads setup +8.7 ps and hold +4.7 ps under B0's
constraints, and no pin over 100 ps. B12 is the B0 of the final commit; its whole sign-off is run
WB8 (WB7, on B11, was stopped for it 40 minutes in).

The layout program's sessions (``make eco-timing``, one mode and corner each, in worktrees of
7204cfd for B11 and 9a2ca06 for B12) read, under B0's constraints:

=============================  ============  ============  ============
figure                         A0 (L27)      B0 (B11)      B0 (B12)
=============================  ============  ============  ============
setup WNS at SS, func          +9.9 ps       +10.5 ps      +10.8 ps
setup WNS at SS, shift         +477.5 ps     +478.2 ps     +478.4 ps
hold WNS at FF                 +5.7 ps       +4.7 ps       +4.7 ps
worst transition at SS         151.3 ps      134.1 ps      95.7 ps
=============================  ============  ============  ============

Transitions over the encode row (L28 to L30)
--------------------------------------------

Why L27 ends with 44 nets over 100 ps was read from L27's database and the SS parasitics of run Q3,
by scripts in the layout program run by hand, not committed:

- The worst 30 nets are all single-load nets between the two encode channels, from x = 110 um to
  x = 192 um at y = 153 to 178 um, across the two middle encode macros (P bank 1 and Q bank 0), with
  no place for a repeater between. Their drivers are strong (x10 to x20), but their wires are 150 to
  180 um long for a span of about 80 um, on M6 and M7, with about 4 kOhm and 30 fF each
  (``net38975``: 3,993 Ohm, 30.2 fF, 141.2 ps at ``rebuffer38976/A``). The wire, not the driver,
  sets the transition, and the detour doubles it.
- 756 nets span the middle of the row (terminals west of x = 135 um and east of x = 170 um, all
  north of y = 130 um). Over the macros only M6 runs east to west (M1 to M4 are the macros'
  obstructions), about 730 tracks over their 46.8 um height, so the router sends many round.
- 582 of the 756 are read and write-back nets of the read-modify-write loops: the placer put the
  write-back gates beside the fold registers ``u_enc_acc.y_data`` at x = 175 um, between the slices,
  so that P bank 1's read data runs 57 um east to them and its write data 57 um back (for example
  ``wd_in[0]`` to ``wd_in[5]`` from gates at x = 175 to 178 um, whose macro pins lie at x = 118 um).

Three layouts tried to mend this in the A0 flow. Each is ``make route THREADS=7`` in a worktree of
0a9ef3d with the change of its row; the figures are the layout program's after routing and
extraction (A0's limit 150 ps).

=====  ===========================================================  ===================================
run    change                                                       result
=====  ===========================================================  ===================================
L28    repair with a longest wire of 50 um at placement, tree and   worst transition 214.1 ps, 16 pins
       global route, and wire estimates from the extraction rules   over 150 ps; setup +18.6 ps;
                                                                    137,329 cells
L29    L28, and a 10 um gap between the P and Q slices for the      worst transition 207.4 ps, 51 pins
       repeaters                                                    over 150 ps; setup +18.3 ps;
                                                                    136,354 cells
L30    fences: the 1,280 write-back cells and 256 fold registers    global route estimate up to 230 ps,
       of each slice held to its channel and a 12 um strip below    140,499 cells (7.7% SLVT);
                                                                    detailed routing left 8,641
                                                                    violations
=====  ===========================================================  ===================================

In L28 the repeaters that the wire length asked for had no room over the macros and were legalized
beside their drivers in the channels (``max_length63548`` at x = 114 um, its driver at 113 um), so
the long wires stayed, now driven by small buffers. In L29 the repeaters did land in the gap (x = 148
to 157 um) and only 53 nets still spanned the middle unbuffered, but the repeaters were small (x2,
x3) and their wires still went round (``net79459``: 39 um of span, 120 um of wire). In L30 the
channels, already the densest pin field of the block, could not take the logic. None of the three
is better than L27, so the A0 flow is unchanged and A0 stays L27.

L27 was also built again at the default eight threads (``make gds`` in a worktree of 0a9ef3d, from
the stages of an eight-thread run up to global route): its final DEF is byte for byte L27's
(sha256 7d8ba26a...), so L27 is what ``make`` gives for this commit.

What might mend it, not tried: the write-back logic kept beside its macro by the RTL's hierarchy
rather than by fences, with wider encode channels; or the tx data select split so that only one
slice's read data crosses the row.

Run W7: whole sign-off of A0
----------------------------

W7 is ``signoff run signoff/ece.toml -j 4 --record`` in a worktree of 0a9ef3d on layout L27 (the
A0 of every later commit, whose RTL, constraints and A0 flow are those of 0a9ef3d), with the
configuration's ``patience = 3``. It took 171 minutes, beside the B0 ECO runs and B0's sign-off,
and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  crossings    7 of 7 items passed, 279 s
    PASS  lvs          7 of 7 items passed, 581 s
    PASS  placement    4 of 4 items passed, 2750 s
    PASS  equiv        6 of 6 items passed, 2752 s
    PASS  rtl          6 of 6 items passed, 4481 s
    PASS  grid         7 of 7 items passed, 4676 s
    PASS  bench        16 of 16 items passed, 5999 s
    PASS  coverage     3 of 3 items passed, 6014 s
    PASS  parasitics   3 of 3 items passed, 6786 s
    PASS  electrical   13 of 13 items passed, 6786 s
    PASS  slack        45 of 45 items passed, 6794 s
    PASS  corners      11 of 11 items passed, 6794 s
    PASS  power        4 of 4 items passed, 6928 s
    PASS  macros       15 of 15 items passed, 7629 s
    PASS  gatesim      24 of 24 items passed, 7780 s
    PASS  ir           2 of 2 items passed, 8501 s
    PASS  routing      5 of 5 items passed, 8836 s
    PASS  drc          3 of 3 items passed, 9794 s
    PASS  mutants      2 of 2 items passed, 9878 s
    PASS  exceptions   3 of 3 items passed, 10224 s
    PASS  constrained  19 of 19 items passed, 10226 s
    PASS  clocks       16 of 16 items passed, 10226 s
    PASS  sdc          23 of 23 items passed, 10227 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_evict_cycles_per_page=160 bench_read_cycles_per_beat=1 bench_read_cycles_per_beat_cancel=1 bench_read_cycles_per_beat_two_down=1 synth_cells=88865 die_area_um2=62717 core_area_um2=60529 cell_area_um2=22538 wire_length_um=1.3265e+06 power_mw=135.31 period_ns=0.943 setup_slack_ns=0.014059 hold_slack_ns=0.010348 timed_endpoints=1.3504e+05 exceptions=15 excepted_endpoints=2972 max_delays_ns=7.772
    SIGNOFF PASS ece: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(N/A lines for rebuilt, frozen, antenna, levels and faults left out.) So A0 of this release passes
every check of the sign-off command. It was not a release call: the run wrote the figures to
``runs/signoff.csv`` instead of holding them to it, so the record check had nothing to compare, and
the release bars were not applied. From the report:

- setup +14.1 ps at SS (host_ev_data[128] to its port register), hold +10.3 ps at FF, worst
  transition 141.2 ps at ``rebuffer38976/A`` (A0's limit 150 ps), clock-pin slew 25.0 ps at TT, port
  registers within 20.8 ps of their mean arrival at SS (limit 47.2 ps);
- static IR drop 2.41% on VDD (16.9 mV) and 2.39% on VSS (16.7 mV), against 3% (estimates, since
  the macros' power is an estimate), power 135.3 mW on the workload at TT;
- coverage 1,083 of 1,083 lines and 488 of 488 branches; mutants 30 of 30 and 20 of 20 caught (one
  more proved equivalent); the gate-level runs pass on the synthesized and the final netlist from
  three random starts and all ones;
- the four audit checks (sdc, exceptions, constrained, clocks), which timed out in R12, finished
  under the tripled time-out.

The project's own checks ran on the same layout (``make -k checks-placed checks-final`` in that
worktree, 13 minutes) and pass, each with its failing case refused::

    PASS scan_shift: 16 chains, 32120 flops (203 to 2128 a chain), at least 64 bits each arrive at scan_out after exactly the chain length
    PASS reset_x: 0 of 26 outputs unknown in 348 samples over 300 ns after a 50 ns reset
    PASS slvt_share: 7123 of 137520 cells SLVT (5.2%), LVT 10903, RVT 119494, limit 25%, in ece.def
    PASS utilisation: 63.1% of the core (cells 20511 um2, macros 17694 um2, core 60529 um2), floorplan target 52%, bound 65%; densest 20 um bin 67.2% at (182, 182) um, bound 80%
    PASS eco_size: 31 predicted cells, budget 1500: 31 signal nets over 100 ps at SS, 0 endpoints under 10 ps of hold at FF

Run WB8: whole sign-off of B0
-----------------------------

WB8 is ``signoff run signoff/ece_b0.toml -j 4 --record`` in a worktree of 9a2ca06 on ECO run B12
(layout L27 with the ECO of 48fc102), beside W7 for its first 100 minutes. It took 181 minutes and
ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  structure    7 of 7 items passed, 146 s
    PASS  frozen       6 of 6 items passed, 477 s
    PASS  lvs          7 of 7 items passed, 620 s
    PASS  placement    4 of 4 items passed, 1190 s
    PASS  grid         7 of 7 items passed, 3708 s
    PASS  crossings    7 of 7 items passed, 4386 s
    PASS  coverage     3 of 3 items passed, 5686 s
    PASS  equiv        6 of 6 items passed, 5692 s
    PASS  bench        16 of 16 items passed, 5783 s
    PASS  rtl          6 of 6 items passed, 5945 s
    PASS  power        4 of 4 items passed, 6204 s
    PASS  electrical   13 of 13 items passed, 6392 s
    PASS  parasitics   3 of 3 items passed, 6395 s
    PASS  slack        45 of 45 items passed, 6405 s
    PASS  corners      11 of 11 items passed, 6405 s
    PASS  macros       15 of 15 items passed, 6924 s
    PASS  gatesim      24 of 24 items passed, 7492 s
    PASS  ir           2 of 2 items passed, 8086 s
    PASS  routing      5 of 5 items passed, 8630 s
    PASS  drc          3 of 3 items passed, 10096 s
    PASS  mutants      2 of 2 items passed, 10251 s
    PASS  exceptions   3 of 3 items passed, 10798 s
    PASS  clocks       16 of 16 items passed, 10800 s
    PASS  constrained  19 of 19 items passed, 10801 s
    PASS  sdc          23 of 23 items passed, 10803 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_evict_cycles_per_page=160 bench_read_cycles_per_beat=1 bench_read_cycles_per_beat_cancel=1 bench_read_cycles_per_beat_two_down=1 synth_cells=88865 die_area_um2=62717 core_area_um2=60529 cell_area_um2=22550 wire_length_um=1.3276e+06 power_mw=135.31 period_ns=0.943 setup_slack_ns=0.012774 hold_slack_ns=0.004844 timed_endpoints=1.3504e+05 exceptions=15 excepted_endpoints=2972 max_delays_ns=7.772
    SIGNOFF PASS ece_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

So B0 passes every check of the sign-off command, with the same caveat as W7: not a release call,
so the record compared nothing and the release bars were not applied. From the report, under B0's
constraints (10 ps of hold uncertainty, 100 ps of transition):

- setup +12.8 ps at SS (host_ev_data[128] to its port register), hold +4.8 ps at FF (between two
  scan flops of the rebuild buffer), worst transition 98.95 ps at ``load_slew44035/A`` (0 pins over
  100 ps at SS, TT and FF), port registers within 20.6 ps of their mean arrival at SS;
- frozen: 0 changes to ports, logic, clock tree, pins, pin order and outline against A0;
- the netlist proved equal to the synthesized one (793 outputs, 32,129 registers, 2,316 macro
  inputs), and the gate-level runs pass on it;
- static IR drop 2.41% on VDD and 2.39% on VSS (estimates), power 135.3 mW at TT, DRC and routing
  pass.

The 100 ps limit that the electrical check applied is B0's own, from its constraints; the item that
would hold the constraints to it stays in ``signoff/pending`` as a 'tool:' row (see the top of
this record). ``runs/signoff.csv`` holds W7's figures for ece and WB8's for ece_b0.

Release call R13
----------------

R13 is ``make signoff SIGNOFF_TOGETHER=1 SIGNOFF_FLAGS=--release`` in a fresh clone of 6ea7c10, with
``build/`` a link to an empty folder. The call began at 00:44 UTC. Synthesis and the A0 flow wrote
layout L27 again byte for byte (final DEF sha256 7d8ba26a...) 11 minutes in, and the B0 ECO ran the
same five rounds as B12 (23, 13, 3, 1 and 0 pins over 100 ps, 220 cells changed, largest move
1.134 um) and wrote B0's final DEF (sha256 3916f25f...) 10 minutes later. Both sign-off runs began
at 01:07.

A0's run took 225 minutes and ended::

    PASS  lock, design, size, structure, lvs, placement, equiv, grid, rtl, crossings, coverage,
          bench, power, electrical, parasitics, slack, corners, macros, ir, gatesim, routing,
          exceptions, constrained, clocks, sdc, drc, mutants, goals (5 of 5)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ece: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal W7's (setup +14.1 ps at SS in func and +476.6 ps in shift, hold +10.3 ps at FF,
worst transition 141.2 ps at ``rebuffer38976/A``, port registers within 20.8 ps of their mean at SS,
IR drop 2.41% and 2.39% as estimates, 135.3 mW at TT), and ``not_run`` in its report is empty.
From its report (``build/signoff/full/report.json`` of the clone)::

    setup/func/SS   0.014059 ns (at least 0), host_ev_data[128] to u_host_port.ev_main[128]$_DFFE_PP_/D
    hold/func/FF    0.010348 ns (at least 0), u_solver.u_rebuild_buffer.second_beats[615]$_DFF_P_/QN to ...second_beats[258]$_DFF_P_/SI
    slew/func/SS    0 pins over; worst rebuffer38976/A 0.1412 ns (at most 0.15)
    port_skew/func/SS/core_clk  0.020841 ns (at most 0.04715), 0 of 2213 port registers over
    drop/VDD        2.4131 % (at most 3), 16.9 mV
    record/bench_evict_cycles_per_page  160, recorded as 160 (within 3.2)
    figures: ... synth_cells=88865 die_area_um2=62717 cell_area_um2=22538 wire_length_um=1.3265e+06 power_mw=135.31 setup_slack_ns=0.014059 hold_slack_ns=0.010348

B0's run passed lock, size, design, structure, placement, frozen, lvs, grid, equiv, crossings, rtl,
bench, coverage, electrical, parasitics, slack, corners, power, macros and gatesim (24 of 24 items,
at 11,773 s). Its log (``build/signoff/full_b0.log`` of the clone) ends::

    PASS  power        4 of 4 items passed, 9348 s
    PASS  macros       15 of 15 items passed, 10802 s
    PASS  gatesim      24 of 24 items passed, 11773 s

and the call's own log gives::

    /bin/bash: line 15: 12505 Killed   ( echo 1000 > /proc/self/oom_score_adj; ... signoff run signoff/ece_b0.toml -j 4 --release ... )
    make: *** [Makefile:429: signoff] Error 1

At 04:23 the machine's memory ran out. The kernel's log gives::

    Out of memory: Killed process 12510 (tee) ... oom_score_adj:1000
    Out of memory: Killed process 12508 (python3) total-vm:16301888kB, anon-rss:12133692kB ... oom_score_adj:0

Memory in use rose from 37 GB to 47.5 GB in the minute before, while both runs' audit checks and
DRC and a mutant draw of ours beside them (seed 3, on the tree of the encode latency check below)
were going. The kernel ended that draw first, which freed too little, then B0's shell, its log
writer and its run. So B0's routing,
drc, mutants, audit, goals and record checks did not run, and the call exited 1. The own checks
beside the runs all passed, each with its failing case refused (``build/checks.log`` of the
clone), with the same lines as in W7 and WB8.

The next release call, R14 below, ran with nothing else beside it.

Release call R14
----------------

R14 is ``make signoff SIGNOFF_TOGETHER=1 SIGNOFF_FLAGS=--release`` in a fresh clone of 1b6bde3, with
``build/`` a link to an empty folder and no other run of ours on the machine. The call began at
05:51 UTC and ended at 09:01 (190 minutes). Synthesis and the A0 flow wrote layout L27 again byte
for byte (final DEF sha256 7d8ba26a...), and the B0 ECO ran the same rounds as B12 and R13 and
wrote the same final DEF (sha256 3916f25f...); both final DEFs were on disk 15 minutes in. The
final GDS streams have sha256 2a57ac7d... (A0) and 1158b842... (B0). Memory in use, sampled every
30 s, peaked at 45.5 GB at 08:48, while both runs were in their routing, audit and DRC checks.

A0's run ended at 08:59::

    PASS  gatesim      24 of 24 items passed, 8264 s
    PASS  ir           2 of 2 items passed, 9151 s
    PASS  routing      5 of 5 items passed, 9205 s
    PASS  sdc          23 of 23 items passed, 10400 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ece: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

B0's run (RB14) ended at 09:00 (``build/signoff/full_b0.log`` of the clone)::

    PASS  frozen       6 of 6 items passed, 384 s
    PASS  bench        16 of 16 items passed, 6666 s
    PASS  electrical   13 of 13 items passed, 7059 s
    PASS  slack        45 of 45 items passed, 7065 s
    PASS  gatesim      24 of 24 items passed, 8998 s
    PASS  sdc          23 of 23 items passed, 10344 s
            note: nothing fails under the pending row ece_b0:sdc:limits/* in signoff 1.6d: remove the row if its fault is mended
    PASS  drc          3 of 3 items passed, 10364 s
    PASS  mutants      2 of 2 items passed, 10464 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ece_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports (``build/signoff/full/report.json`` and ``full_b0/report.json`` of the clone) have
``release`` true and an empty ``not_run``. From them::

    ece     setup/func/SS   0.014059 ns (at least 0), host_ev_data[128] to u_host_port.ev_main[128]$_DFFE_PP_/D
    ece     setup/shift/SS  0.47658 ns (at least 0), core_rst_n to u_ring_if.u_core_reset_sync.first_stage$_DFF_P_/D
    ece     hold/func/FF    0.010348 ns (at least 0), u_solver.u_rebuild_buffer.second_beats[615]$_DFF_P_/QN to ...
    ece     slew/func/SS    0 pins over; worst rebuffer38976/A 0.1412 ns (at most 0.15)
    ece     port_skew/func/SS/core_clk  0.020841 ns (at most 0.04715), 0 of 2213 port registers over
    ece_b0  setup/func/SS   0.012774 ns (at least 0), host_ev_data[128] to u_host_port.ev_main[128]$_DFFE_PP_/D
    ece_b0  setup/shift/SS  0.47531 ns (at least 0), core_rst_n to u_ring_if.u_core_reset_sync.first_stage$_DFF_P_/D
    ece_b0  hold/func/FF    0.004844 ns (at least 0), u_solver.u_rebuild_buffer.first_beats[7112]$_DFF_P_/QN to ...
    ece_b0  slew/func/SS    0 pins over; worst load_slew44035/A 0.09895 ns (at most 0.1)
    ece_b0  port_skew/func/SS/core_clk  0.020592 ns (at most 0.04715), 0 of 2213 port registers over
    both    drop/VDD        2.4131 % (at most 3), 16.9 mV;  drop/VSS  2.3886 % (at most 3), 16.7 mV
    both    total           135.3 mW on the run test=workload, mode func, corner TT
    both    slew/func/TT    24.96 ps (at most 60), u_dec_acc.s2_word[0][44]$_DFF_P_/CLK
    both    synth/test=evict and final/test=evict pass from seed1, seed2, seed3, ones

These are the figures of W7 (A0) and WB8 (B0). B0's hold figure is taken with B0's 10 ps of hold
uncertainty and its transitions against the 100 ps of B0's constraints. The bench and the gate-level
runs of R14 include the eviction latency check of d43fec4, in both revisions and from the netlist
after synthesis and after the layout. The call's own log ends with the own checks
(``build/checks.log`` of the clone), each with its failing case refused::

    PASS scan_shift: 16 chains, 32120 flops (203 to 2128 a chain), at least 64 bits each arrive at scan_out after exactly the chain length
    PASS reset_x: 0 of 26 outputs unknown in 348 samples over 300 ns after a 50 ns reset
    PASS slvt_share: 7123 of 137520 cells SLVT (5.2%), LVT 10903, RVT 119494, limit 25%, in ece.def
    PASS utilisation: 63.1% of the core (...), bound 65%; densest 20 um bin 67.2% at (182, 182) um, bound 80%
    PASS eco_size: 31 predicted cells, budget 1500: 31 signal nets over 100 ps at SS, 0 endpoints under 10 ps of hold at FF (...)
    PASS eco_change: 140 cells added, 80 resized (220 of 3000 allowed), 69 moved, largest move 1.134 um (_101663_), 0 removed, die and power grid unchanged
    PASS hold_area: 16648 hold buffers, 1352.4 of 22549.9 um2 of cells (6.00%), limit 10%, in ece.def
    PASS slvt_share: 7160 of 137660 cells SLVT (5.2%), LVT 10920, RVT 119580, limit 25%, in ece.def
    PASS b0_limits: constraints/func_b0.sdc: max transition 100 ps, hold uncertainty 10 ps
    PASS b0_limits: constraints/shift_b0.sdc: max transition 100 ps, hold uncertainty 10 ps

The call printed no make error. The sdc note above concerns the 'tool:' row: the sign-off's item
holds B0 only to the locked 150 ps, so nothing fails under it, and the release bars accept it. The
fault that the row names, that B0's 100 ps cannot be stated to the sign-off command, is not mended,
so the row stays (section Not run or open).

Bench additions and further mutant draws
----------------------------------------

Two more draws of the mutant check (``signoff run signoff/ece.toml --only mutants --seed N``, runs
mutants_s2 and mutants_s3, on earlier benches) left survivors. We answered those that a port can
show with bench tests, each shown to fail on a scratch copy of the RTL with the same fault (the
commit messages of 1ca59e1 and b9cc915 give the cases). Those for seed 2 were in the bench of W7 and
WB8; 6ea7c10 merges those for seed 3, the decode model's cases as directed tests, and idle cycles
after each gated closing packet. The RTL is unchanged, so layout and netlists are those of W7 and
WB8.

- ``workload``: net_tx may idle in no cycle of steady eviction, which catches a parity pop that
  clears the wrong context's active flag (2 to 10 idle cycles in 2,560 with the fault);
- ``ring``: the node table is loaded again after a core reset with complement values and read back
  through the other node, which catches a write that sets the written bit of the wrong node;
- ``protocol_model``: the decode model's counterexamples and reachable cases, among them a slot
  reused while the tail of a long packet of its old page arrives, and a rebuild offer 0 to 22 cycles
  ahead of a hand-off;
- ``backpressure`` and ``protocol_model``: four idle cycles follow each gated closing packet, so the
  pages of the case with all four contexts busy are handed off as meant. Before, they fell back to
  row reads, and a fault that stalls net_rx at 48 buffered beats passed the backpressure run (a
  weakness of the bench that W7 and WB8 ran).

Run F8 is ``signoff run signoff/ece.toml --only lock,design,bench,coverage,mutants`` on the tree of
6ea7c10::

    PASS  bench        16 of 16 items passed, 1100 s
    PASS  mutants      2 of 2 items passed, 1318 s
    PASS  coverage     3 of 3 items passed, 1459 s
    figures: bench_evict_cycles_per_page=160 bench_read_cycles_per_beat=1 bench_read_cycles_per_beat_cancel=1 bench_read_cycles_per_beat_two_down=1

Coverage stays at 1,083 of 1,083 lines and 488 of 488 branches, mutants at 30 of 30 and 20 of 20,
and the bench's RTL runs take 17.1 s together. The two draws again on the same tree:

==========  ===========================  ===========================================================
draw        result                       survivors
==========  ===========================  ===========================================================
seed 2      pass, 29 of 30, 20 of 20     the decode clock gate's enable with its reset term inverted
seed 3      pass, 28 of 30, 20 of 20     the encode clock gate on the inverted clock, and the ring
                                         reset synchronizer's test_mode inverter input stuck at 0
==========  ===========================  ===========================================================

The seed 2 survivor and the second one of seed 3 change no port in any mode. The decode gate only
stays open outside reset, which costs power. The synchronizer's flops clear asynchronously with the
pin, so its bypass gives the same reset with the inverter's input stuck. The prover gives up on the
second because the selection is built from kit cells. The encode gate on the inverted clock runs
the unit on falling edges, and the bench held the eviction path only to the interface's bounds,
which the shorter latency still meets. The specification now gives both eviction latencies on an
idle block with every ready high (6 cycles from beat 0 on host_ev to the first net_tx beat, 5 from
the last Q beat to the completion), and the evict run checks them (d43fec4). On a scratch copy of
the RTL with that fault the run fails::

    BENCH FAIL: key 31b6789674 on an idle block: first net_tx beat accepted 5 cycles after beat 0 on host_ev, expected 6 (cycle 5797, 5467043)

Run fn5 (lock, design, bench, coverage, mutants) on that tree passes all five: bench 16 of 16,
RTL runs 15.2 s together, coverage 1,083 of 1,083 lines and 488 of 488 branches, mutants 30 of 30
and 20 of 20. The seed 3 draw again on that tree (ms3b) catches the encode gate mutant in the
evict run and leaves only the synchronizer's, 29 of 30 and 20 of 20. R13 ran the bench without
this check.

The seed 2 draw again on the tree of 1b6bde3 (run ms2b, ``signoff run signoff/ece.toml --only
mutants --seed 2 -j 8``, after R14) passes with 29 of 30 and 20 of 20, three mutants set aside by
the sign-off's rule, and the same survivor::

    PASS  mutants      2 of 2 items passed, 1224 s
            note: survivor 6 (all): rtl/dec_acc.sv:53: u_dec_acc.core_reset_n inverted in '!core_reset_n', in the logic of u_dec_acc.u_clock_gate.enable

Why no test catches it, from reading ``rtl/dec_acc.sv``: of the unit's registers only ``s1_valid``
and ``s2_write`` reset, and both are terms of the gate's enable. If either is set when the core
reset comes, the gate stays open until the reset has cleared it; if neither is, nothing in the
unit needs the reset. After reset the mutant leaves the gate always open, so the data registers
also load while idle, and no later stage uses those values, since ``s1_valid`` and ``s2_write``
mark the valid ones. So we find no output that changes, in any mode, and the difference is power. A bench may
not reach inside the design under the sign-off's rules, so no bench run can see the gated clock,
and the prover did not decide the mutant within its time. The survivor stays listed, without a
test.

Bench build and CI time
-----------------------

CI took 24 minutes on 1b6bde3, the last commit that landed, and 25 minutes in our run C13 on
d43fec4, over the 20 that the release allows. In C13's function checks the
simulator spent 15 minutes on one file of the bench, the routine of the main initial block, into
which it had put all twelve tests (145,708 lines of C++ in one routine). Two changes:

- ``make ci`` runs the function checks beside synthesis, placement, equivalence, the early
  sign-off and the floorplan check (db46fd6). Run C14 on a clean clone of db46fd6 with an empty
  HOME: exit 0 in 19 min 53 s, the function checks 19 minutes of it.
- Each test runs in an initial block of its own, which the main block starts after reset and waits
  for (86a1911). Marking the tests as not to be inlined was tried first and refused by the
  simulator, since the tests drive the bench's signals. Built with the sign-off's own command lines,
  the bench took 2 min 19 s to compile (run tbx). Each of the twelve runs, by the old and the new
  binary with the same arguments, printed the same lines apart from the file path and the wall
  time, with the same summary lines (for example ``summary: 143028 cycles, 50 evictions and 924
  reads completed, 129315 net_rx beats`` for the workload). An unknown test name still fails
  (``BENCH FAIL: unknown test bogus``).

Run C15, ``.ci/run`` on a clean clone of 86a1911 with an empty HOME, exited 0 in 8 min 0 s::

    PASS  bench        16 of 16 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 203 s
    PASS  mutants      2 of 2 items passed, 339 s
    figures: bench_evict_cycles_per_page=160 bench_read_cycles_per_beat=1 bench_read_cycles_per_beat_cancel=1 bench_read_cycles_per_beat_two_down=1

with coverage 1,083 of 1,083 lines and 488 of 488 branches, mutants 30 of 30 and 20 of 20, and the
RTL runs 14.8 s together. R14 signed off the bench as it was before this change. The gate-level
runs with the new bench, ``signoff run signoff/ece.toml --only gatesim -j 8`` and
``signoff run signoff/ece_b0.toml --only gatesim -j 6`` side by side on R14's netlists (tree of
86a1911), pass::

    gA15  PASS  gatesim      24 of 24 items passed, 1056 s     (ece)
    gB15  PASS  gatesim      24 of 24 items passed, 1190 s     (ece_b0)

Their bench builds took about 8 minutes each from both netlists, against about 45 in R14.

Run C16, ``.ci/run`` on a clean clone of 84ff276 (records after 86a1911) with an empty HOME,
exited 0 in 6 min 52 s, with bench 16 of 16 (152 s), coverage (176 s) and mutants (295 s) passing.

Not run or open
---------------

- B0's 100 ps transition limit stays a 'tool:' row of ``signoff/pending``, tried again with signoff
  1.6d on 2026-12-27. The release bars of R14 accepted it: nothing fails under it, since the item
  holds B0 only to the locked 150 ps, and the sign-off notes that the row may be removed once its
  fault is mended. It is not: the sign-off still can't be given B0's 100 ps. The electrical check
  applies B0's own constraints, with their 100 ps (worst 98.95 ps in R14), and the own check
  ``check-b0-limits`` holds both B0 constraint files to 100 ps and 10 ps.
- A0 still ends with 44 nets over 100 ps (worst 141.2 ps, under A0's 150 ps), the crossings of the
  encode row; L28 to L30 did not mend them, and the ECO does.
- W7 and WB8, whose figures ``runs/signoff.csv`` holds, ran the bench before the tests merged in
  6ea7c10, and R13 ran it without the latency check of d43fec4. R14 ran the whole bench, the
  latency check included, at RTL and at gate level for both revisions.
- Two mutants that change no port survive extra draws (section Bench additions and further mutant
  draws); they are listed, not answered by a test.
