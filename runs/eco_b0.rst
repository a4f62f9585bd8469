B0 ECO
======

B0 carries the extended-lifetime qualification: 10 ps of hold uncertainty and a 100 ps transition
limit on signal nets. It is built by ``eco/b0.tcl`` on the routed and filled A0 database, and the
RTL, the testbench and A0's scripts stay as they are.

The script has changed again for the A0 of release 1.1 (layouts L26 and L27): hold is repaired by one
delay buffer at each end that misses, and the transition rounds go on until no pin is over 100 ps on
extracted wires. Those runs, B7a to B8, are in the record *Sign-off of A0 and B0 for release 1.1*.
The section below describes B6: the script of commit fae3326 on layout L22, the A0 of commit 17e97b4.
``make b0`` built it in 2.5 minutes at the ECO's own four threads. B6 has had the sign-off's timing
groups (run qb6) but no whole sign-off yet. B5, the B0 of the whole sign-off run WB6 (record
``port_closure``), is kept below as history, followed by the earlier runs B4, B1 and B3 that shaped
the script.

B6 on layout L22
----------------

B5's hold repair ran with 5 ps of margin over B0's 10 ps uncertainty. It found no end that missed
that margin, and then padded 1,212 ends that met hold narrowly, which the layout program's repair
does by default with a positive margin. That padding took 985 buffers and 381 resizes, and no check
of B0 asked for them: A0 already met B0's hold uncertainty (+7.2 ps at FF in run qa6 below).

The script now puts the 5 ps margin into the hold uncertainty for the hold repair step alone (15 ps
on both clocks in both modes) and gives the repair a margin of -0.01 ps, which turns the padding
off. Only an end that misses 10 ps of uncertainty plus the margin is repaired, and the constraints
are read again afterwards. Before the repair the script checks that the raised uncertainty moves
the worst hold slack by exactly the margin, so that it stops if B0's constraints ever set another
uncertainty than it assumes. No padding is kept. The transition repair is unchanged, with its 100 ps
limit and 10% in hand.

In B6 no end missed the margin, so hold repair changed nothing, and every change is a transition
fix (``build/ece_b0/eco/changes.txt``):

==========================  ==========  ===============================================
class                       cells       what
==========================  ==========  ===============================================
hold, added                 0
hold, resized               0
transition, added           116         100 BUFx2, 3 BUFx2 SLVT, 9 BUFx3, 2 BUFx4f,
                                        2 BUFx5
transition, resized         72          sizes and threshold swaps on slow nets
total added or resized      188         of 3,000 allowed (B5: 1,557)
A0 cells moved              0           largest move 0.000 um (B5: 265, 1.296 um)
A0 cells removed            0
==========================  ==========  ===============================================

The first round changed 185 cells and routed 366 nets again, and the second round, on B0's own
extracted wires, changed 4 and routed 8 nets. The added buffers all found free sites, so the
legaliser moved no cell of A0. The own checks on B6 (``make check-eco-change check-hold-area`` and
``check-slvt-b0``)::

    PASS eco_change: 116 cells added, 72 resized (188 of 3000 allowed), 0 moved, largest move 0.000 um, 0 removed, die and power grid unchanged
    PASS hold_area: 6874 hold buffers, 595.9 of 18504.6 um2 of cells (3.22%), limit 10%, in ece.def
    PASS slvt_share: 3941 of 122487 cells SLVT (3.2%), LVT 7138, RVT 111408, limit 25%, in ece.def

Their bad cases failed as they must (``check-eco-change-fails``: largest move 3.000 um;
``check-hold-area-fails``: 17.86%; ``check-slvt-fails``: 37.5%). The hold buffers counted are A0's
own.

B6 was built twice, first with the layout program's own switch for the same purpose and then with
the margin in the uncertainty, which keeps the script to OpenROAD's options. Both builds wrote the
same DEF (sha256 6ca69815...), and the second one is B6. ``make b0`` compared the checksums of A0's
final database, DEF, netlist and GDS around the ECO and around B0's stream, and all four read
``OK`` each time. The stamps and final files of A0 were also unchanged after every make call of
this run (checksums taken before the first one), so A0 was not laid out again.

Sign-off timing
~~~~~~~~~~~~~~~

Two runs of the sign-off command, each with its own ``--out`` and ``-j 4``:

- qa6: ``signoff run signoff/ece_b0.toml -D layout=ece --only slack,electrical --out
  build/signoff/b6_a0_timing``, A0 (L22) under B0's constraints, in 14 minutes;
- qb6: ``signoff run signoff/ece_b0.toml --only timing --out build/signoff/b6_timing``, B6, all
  eight timing checks, in 49 minutes.

=============================  ==================  ==========  ==========
figure, B0's constraints       A0 (L22), qa6       B5, WB6     B6, qb6
=============================  ==================  ==========  ==========
setup WNS at SS, func          +13.8 ps            +13.3 ps    +14.2 ps
setup WNS at SS, shift         +492.4 ps           +492.8 ps   +492.9 ps
hold WNS at SS                 +25.9 ps                        +25.9 ps
hold WNS at TT                 +15.4 ps                        +15.4 ps
hold WNS at FF                 +7.2 ps             +8.3 ps     +7.1 ps
worst transition, at SS        116.7 ps            92.8 ps     92.8 ps
pins over 100 ps               21 (FAIL)           0           0
=============================  ==================  ==========  ==========

Hold is the same in both modes. WB6 recorded no hold figure at SS or TT. In qb6 slack, electrical,
clocks, corners, parasitics, sdc, constrained and exceptions all pass, with port skew 14.1 ps in func
at SS; qa6 fails electrical on the 21 pins over B0's 100 ps at SS only (worst ``rebuffer4442/A``,
116.7 ps), which is what the ECO is for. So the padding of B5 bought 1.2 ps of hold at FF in
sign-off, and B6's transition fixes cost A0 0.02 ps of hold there.

The layout program's sessions (``make eco-timing``, ``build/ece_b0/eco/timing.txt``) read B6 under
B0's constraints at setup +15.2 ps at SS, hold +26.7, +16.6 and +8.0 ps at SS, TT and FF, and a worst
slew of 90.0 ps at SS (``remap52431/B``), against +15.2, +26.8, +16.6, +8.0 ps and 118.5 ps for A0.

Limits as sign-off reads them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

B0's configuration had one clock entry for both clocks, with a 10 ns period and 10 ps of hold
uncertainty. In a scratch copy of the worktree whose B0 constraints set 5 ps of hold uncertainty,
the timing groups (run xs1, on the B5 DEF) passed, sdc included (``uncertainty/func`` and ``uncertainty/shift``
hold at 3 corners, period 0.943 ns). The locked entries are read first, so that entry never bound,
and sign-off judged B0 at A0's 5 ps. B0's clock limits now stand in ``signoff/ece_b0_clocks.toml``,
per mode with the locked periods and 10 ps of hold uncertainty, and the configuration includes that
file ahead of the locked one. The same scratch constraints then failed (run xs2, an early run on the
B5 DEF)::

    FAIL  sdc          21 of 23 items passed, 430 s
            fail uncertainty/func: core_clk hold, ring_clk hold: 0.005 ns (above 0 and at least 0.01)
            fail uncertainty/shift: core_clk hold, ring_clk hold: 0.005 ns (above 0 and at least 0.01)

The constraints as qb6 read them (``timing/func/FF/effective.sdc``, the same in every mode and
corner)::

    set_clock_uncertainty -hold 0.010000 core_clk
    set_clock_uncertainty -hold 0.010000 ring_clk
    set_max_transition 0.100000 [current_design]

The transition limit cannot be put into the configuration: ``timing.max_slew_ns`` is already set
to 0.150 by the locked limits, and ``signoff validate`` refuses a second value in any included or
including file. The electrical check applies the constraints' 100 ps, as qa6 shows, but the sdc
check holds B0's constraints only to 150 ps. That stays in ``signoff/pending`` as
``ece_b0:sdc:limits/*``, a row whose reason starts with 'tool:', and qb6 notes that nothing fails
under it.

Not run or open
~~~~~~~~~~~~~~~

- No whole sign-off of B6: frozen, equiv, rtl, structure, drc, lvs, ir, power, goals and record
  were not run on it. The README, the run table and ``runs/signoff.csv`` still give B5 (WB6).
- The equivalence step of B0 (``make equivalence-b0``) was not run on B6, since its job runs at the
  flow's eight threads and this run had four.
- The lock check with the new include order ran later in the repository's own checkout: it passes
  (1 of 1 items for ece_b0).
- The scratch runs xs1 and xs2 ran in a copy outside the worktree, which was not kept.
- B6 replaced B5's log, change list and timing table in ``build/ece_b0/eco``, so the files that the
  B5 section names now hold B6's.

B5 on layout L22
----------------

Under B0's constraints A0 (L22) reads, in one session per mode and corner (``make eco-timing``):
setup +15.2 ps at SS, hold +8.0 ps at FF, and a worst slew of 118.5 ps at SS
(``rebuffer4442/A``). So B0's hold uncertainty leaves A0 inside the limit here, and the transition
limit is what A0 misses.

==========================  ==========  ===============================================
class                       cells       what
==========================  ==========  ===============================================
hold, added                 985         904 BUFx2 and 81 BUFx4, at capture pins
hold, resized               381         cells on hold paths
transition, added           118         105 BUFx2, 9 BUFx3, 2 BUFx4f, 2 BUFx5
transition, resized         73          sizes and threshold swaps on slow nets
total added or resized      1,557       of 3,000 allowed
A0 cells moved              265         largest move 1.296 um (x plus y)
A0 cells removed            0
==========================  ==========  ===============================================

Hold repair, with 5 ps of margin beyond the constraints (``hold_margin_b0``), found no end that
missed that margin after the transition round, but it reported 1,212 ends that met hold narrowly
and padded them within its own area cap; that is where the 985 hold buffers and most of the hold
resizes went (``build/ece_b0/eco/eco.log``). The first round changed
or moved 1,816 cells and routed 3,529 nets again; the second round, on B0's own extracted wires,
changed or moved 7 and routed 11 nets. An excerpt of ``build/ece_b0/eco/changes.txt``::

    resized transition _089812_ OR3x1_ASAP7_75t_R OR3x1_ASAP7_75t_L 0.000
    resized hold hold59845 BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R 0.000
    added transition load_slew67305 BUFx3_ASAP7_75t_R 56.808 149.850
    moved _089319_ INVx1_ASAP7_75t_R 0.324

Two port buffers (``input43126``, ``input43320``) are among the moved cells: their dont_touch keeps
them from being resized or removed, not from being pushed by the legaliser.

Timing before (A0, L22) and after (B0, B5), one session per mode and corner on the layout
program's extraction (``build/ece_b0/eco/timing.txt``), slacks in ps with the uncertainty of the
constraints named:

=================  ======  ========  ========  ================
constraints        corner  A0 setup  B0 setup  A0 / B0 hold
=================  ======  ========  ========  ================
A0, func           SS      +15.2     +15.1     +31.8 / +31.8
A0, func           TT      +97.6     +96.7     +21.6 / +21.6
A0, func           FF      +141.5    +140.9    +13.0 / +13.7
A0, shift          SS      +493.2    +493.4    +31.8 / +31.8
A0, shift          TT      +615.1    +615.1    +21.6 / +21.6
A0, shift          FF      +678.4    +678.4    +13.0 / +13.7
B0, func           SS      +15.2     +15.1     +26.8 / +26.8
B0, func           TT      +97.6     +96.7     +16.6 / +16.6
B0, func           FF      +141.5    +140.9    +8.0 / +8.7
B0, shift          SS      +493.2    +493.4    +26.8 / +26.8
B0, shift          TT      +615.1    +615.1    +16.6 / +16.6
B0, shift          FF      +678.4    +678.4    +8.0 / +8.7
=================  ======  ========  ========  ================

Worst slew on any pin: 118.5 / 90.0 ps at SS, 97.4 / 81.7 ps at TT and 90.8 / 79.8 ps at FF
(A0 / B0).

The worst hold end moved little (+8.0 to +8.7 ps at FF) although 1,366 hold cells were added or
resized, since the padding spread over the narrow ends rather than the worst one. Why the worst end
stayed where it is was not traced.

B4 on layout L21
----------------

Under B0's constraints A0 (L21) reads, in one session per mode and corner (``make eco-timing``):
setup +1.9 ps at SS, hold +0.4 ps at FF, and a worst slew of 130.0 ps at SS
(``rebuffer35985/A``), with more nets between 100 and 130 ps.

==========================  ==========  ===============================================
class                       cells       what
==========================  ==========  ===============================================
hold, added                 1,076       1,061 BUFx2 and 15 BUFx4, at capture pins
hold, resized               129         cells on hold paths
transition, added           109         96 BUFx2, 11 BUFx3, 1 BUFx4f, 1 BUFx6f
transition, resized         68          sizes and threshold swaps on slow nets
total added or resized      1,382       of 3,000 allowed
A0 cells moved              50          largest move 1.188 um (x plus y)
A0 cells removed            0
==========================  ==========  ===============================================

The first round changed 1,426 cells and routed 2,788 nets again; the second round, on B0's own
extracted wires, changed 10 more and routed 28 nets. An excerpt of ``build/ece_b0/eco/changes.txt``::

    resized transition _095904_ INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL 0.000
    resized hold rebuffer2114 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R 0.000
    added hold hold75245 BUFx2_ASAP7_75t_R 9.882 172.530
    added transition load_slew75137 BUFx2_ASAP7_75t_R 55.620 158.760
    moved _089394_ INVx1_ASAP7_75t_R 0.378

Timing before (A0, L21) and after (B0, B4), one session per mode and corner, slacks in ps with the
uncertainty of the constraints named:

=================  ======  ========  ========  ================
constraints        corner  A0 setup  B0 setup  A0 / B0 hold
=================  ======  ========  ========  ================
A0, func           SS      +1.9      +1.5      +30.7 / +30.6
A0, func           TT      +96.0     +96.0     +12.8 / +12.5
A0, func           FF      +143.6    +144.5    +5.4 / +6.0
A0, shift          SS      +521.9    +521.8    +30.7 / +30.6
A0, shift          TT      +635.1    +635.0    +12.8 / +12.5
A0, shift          FF      +694.3    +695.0    +5.4 / +6.0
B0, func           SS      +1.9      +1.5      +25.7 / +25.6
B0, func           TT      +96.0     +96.0     +7.8 / +7.5
B0, func           FF      +143.6    +144.5    +0.4 / +1.0
B0, shift          SS      +521.9    +521.8    +25.7 / +25.6
B0, shift          TT      +635.1    +635.0    +7.8 / +7.5
B0, shift          FF      +694.3    +695.0    +0.4 / +1.0
=================  ======  ========  ========  ================

Worst slew on any pin: 130.0 / 90.0 ps at SS, 110.7 / 74.6 ps at TT and 102.6 / 71.3 ps at FF
(A0 / B0).

The margins left are small. Hold repair keeps 10 ps of setup where it can (``setup_margin_b0``),
and A0 has only 1.9 ps at SS, so hold at FF under B0's uncertainty ends at +1.0 ps instead of the
15 ps aimed at. Without that margin (run B3, below) hold ended at +6.2 ps and setup at -1.2 ps.

B1 on layout L16
----------------

B1 applied the first script (commit 4a9835e) to layout L16, the A0 of the RTL before the slot
release fix. What A0 missed under B0's constraints there:

Read from ``build/ece_b0/eco/timing.txt`` (``make eco-timing``, one session per mode and corner):

- hold at FF was -1.7 ps in both modes, and 3.0 ps at TT;
- the worst slew at SS was 129.2 ps (``rebuffer4458/A``, on the net of
  ``u_enc_acc.u_input_buffer.out_data[178]``, a scan flop's QN that also drives the next flop's
  SI), and a handful of other nets sat between 100 and 112 ps;
- setup was +12.1 ps at SS, with no margin to give away to hold buffers.

Changes
~~~~~~~

The script writes every change with its class into ``build/ece_b0/eco/changes.txt``. Cells of A0
that are only moved are listed as moved and are not counted as changed.

==========================  ==========  ===============================================
class                       cells       what
==========================  ==========  ===============================================
hold, added                 788         732 BUFx2, 56 BUFx4, at capture pins
hold, resized               306         buffers on hold paths, BUFx2 to BUFx4
transition, added           67          60 BUFx2, 5 BUFx3, 1 BUFx4 and 1 BUFx6f
transition, resized         55          sizes and threshold swaps on slow nets
total added or resized      1,216       of 3,000 allowed
A0 cells moved              175         largest move 1.188 um (x plus y), ``hold59088``
A0 cells removed            0
==========================  ==========  ===============================================

An excerpt of the list::

    resized transition _090938_ OAI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_L 0.000
    resized transition _094085_ INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL 0.000
    resized hold rebuffer2140 BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R 0.000
    added hold hold65618 BUFx4_ASAP7_75t_R 9.720 144.720
    added transition load_slew65551 BUFx2_ASAP7_75t_R 193.104 145.260
    moved _090560_ INVx2_ASAP7_75t_R 0.054

The 2,720 nets that touch a changed or moved cell were routed again with 0 violations left.

The project's own check on the final DEFs (``make check-eco-change``) agrees::

    PASS eco_change: 855 cells added, 361 resized (1216 of 3000 allowed), 175 moved,
    largest move 1.188 um (hold59088), 0 removed, die and power grid unchanged

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

One session per layout, mode and corner, on the layout program's own extraction. On L14 these
sessions read A0 within 1.3 ps of the sign-off command (setup +12.1 against +11.4 ps at SS in run
W3, hold +3.3 against +4.6 ps at FF).

=================  ======  ===========  ===========  ==================
constraints        corner  A0 setup     B0 setup     A0 / B0 hold
=================  ======  ===========  ===========  ==================
A0, func           SS      +12.1        +10.7        +17.4 / +32.1
A0, func           TT      +98.7        +98.7        +8.0 / +17.5
A0, func           FF      +142.0       +142.4       +3.3 / +11.2
A0, shift          SS      +493.9       +495.0       +17.4 / +32.1
A0, shift          TT      +615.4       +615.4       +8.0 / +17.5
A0, shift          FF      +678.7       +679.2       +3.3 / +11.2
B0, func           SS      +12.1        +10.7        +12.4 / +27.1
B0, func           TT      +98.7        +98.7        +3.0 / +12.5
B0, func           FF      +142.0       +142.4       -1.7 / +6.2
B0, shift          SS      +493.9       +495.0       +12.4 / +27.1
B0, shift          TT      +615.4       +615.4       +3.0 / +12.5
B0, shift          FF      +678.7       +679.2       -1.7 / +6.2
=================  ======  ===========  ===========  ==================

Worst slew on any pin, in ps, against the limit of the constraints:

=======  ==============  ==============
corner   A0              B0
=======  ==============  ==============
SS       129.2           90.8
TT       85.8            82.4
FF       80.6            80.4
=======  ==============  ==============

All slacks are in ps and include the uncertainty of the constraints named.

A0 is unchanged
---------------

``make b0`` takes the checksums of A0's final database, DEF, netlist and GDS before the ECO and
compares them after it, and takes and compares them again around B0's stream (since commit 41313d8;
before it, the second comparison used the checksums taken before the ECO). In B1, B3, B4 and B5
all four read ``OK`` each time.

B3 on layout L21
----------------

B3 ran the script of d9d5efb, with one transition round and no setup margin in hold repair, on L21.
It changed 1,500 cells (1,191 hold buffers added, 138 hold and 64 transition resizes, 107
transition buffers) with a largest move of 1.188 um, but left setup at -1.2 ps at SS and a new
buffer's input (``load_slew75232/A``) at 108.5 ps at SS, because new nets are only estimated while
they are repaired. Its whole sign-off was started and stopped, and B4 took its place.

The tries on L14
----------------

- The first try read A0's constraints, because ``flow/open.tcl`` reads the settings again and they
  name A0's files. It repaired nothing for transitions. B0's constraints are now set after it.
- With B0's constraints, the transition repair on global-route estimates grew five large inverters
  into CKINVDC cells and placed them up to 16.1 um away. The script now returns every A0 cell to
  its place and lets the legaliser push neighbours by at most 1 um a side (2.43 um in x plus y with
  2 um a side). That try ended at 1,456 changed cells and a largest move of 1.40 um, but its
  routed worst slew was still 111.6 ps at SS, because the estimates read those nets about 20 ps
  lower than extraction did.
- The transition repair now runs on A0's extracted wires, before any estimate. That try on L14 gave
  the figures of B1 above to the tenth of a picosecond.

Own checks on B1
~~~~~~~~~~~~~~~~

``make checks-b0`` on B1, each with its bad case:

::

    PASS eco_change: 855 cells added, 361 resized (1216 of 3000 allowed), 175 moved,
         largest move 1.188 um (hold59088), 0 removed, die and power grid unchanged
    PASS hold_area: 7873 hold buffers, 683.5 of 18529.3 um2 of cells (3.69%), limit 10%, in ece.def
    PASS slvt_share: 5049 of 123387 cells SLVT (4.1%), LVT 8884, RVT 109454, limit 25%, in ece.def

The bad cases failed as they must: a cell moved 3 um (``largest move 3.000 um``), a DEF whose hold
buffer is 17.86% of the cell area, and a netlist with 37.5% SLVT cells. The equivalence checker
proved B0's final netlist, without the scan outputs and with scan_en held at 0, equal to the RTL
in 4.2 minutes (exit 0, 13 macros compared at their pins).

The hold-buffer count includes A0's own 7,085 hold buffers (3.34% of the cell area on L14).

Sign-off of B1 (WB1)
~~~~~~~~~~~~~~~~~~~~

The whole sign-off of ``signoff/ece_b0.toml`` on B1, at commit 292547b, took 87 minutes at ``-j 4``
and ended SIGNOFF FAIL: 28 checks pass, the two read-return goals are open as for A0, and the
record check failed only because ``runs/signoff.csv`` had no row for ece_b0 yet::

    PASS  frozen       6 of 6 items passed      (855 added, 361 resized, 175 moved, 0 removed)
    PASS  slack        45 of 45 items passed
    PASS  electrical   13 of 13 items passed    (worst slew 92.1 ps at SS, at most 100)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed      (0 beyond the stock markers)
    PASS  ir           2 of 2 items passed      (1.79% VDD, 1.89% VSS)
    OPEN  goals        3 of 5 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for ece_b0

===============================  =========  =========  =========
WB1, B0 constraints              SS         TT         FF
===============================  =========  =========  =========
setup WNS, func (ps)             +8.2       +98.7      +142.0
setup WNS, shift (ps)            +492.1     +614.0     +677.5
hold WNS, both modes (ps)        +26.7      +14.8      +8.8
===============================  =========  =========  =========

The hold figures include B0's 10 ps uncertainty. Power on the workload is 136.4 mW and port skew
19.2 ps. The layout sessions of ``eco/timing.tcl`` read setup 2.5 ps better and hold 2.6 ps worse
than the command on this layout.
