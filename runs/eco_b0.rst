B0 ECO
======

B0 carries the extended-lifetime qualification: 10 ps of hold uncertainty and a 100 ps transition
limit on signal nets. It is built by ``eco/b0.tcl`` on the routed and filled A0 database, and the
RTL, the testbench and A0's scripts stay as they are.

The B0 that is delivered is B5: the script of commit abd5f51 (unchanged since) on layout L22, the
A0 of commit 17e97b4. ``make b0`` built it in 1.7 minutes at 8 threads, and the clone of the
sign-off runs built the same DEF (sha256 2e9e7880...). Its whole sign-off is run WB6 (record
``port_closure``). The sections after B5 describe the earlier runs B4, B1 and B3 that shaped the
script.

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
