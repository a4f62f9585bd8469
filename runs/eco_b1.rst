B1 read-statistics ECO
======================

B1 adds RD_SPLITS_FAILED (0x105) and RD_PAGES_FAILED (0x106) as a functional ECO on B0's routed
database (layout B12 of release 1.1, final DEF sha256 3916f25f...). The change is described in the
specification, section B1 ECO. This record covers the ECO runs E1 to E7, the function checks of the
patched copy (fb1), the proof of the count's wrap (pf1), B1's equivalence with the patched RTL (eq1),
the own checks (ck1), the rebuild CB1, the whole sign-off WE6 on E6 and the timing groups qb7 on E7.
E1 to E5 were made on working trees of the B1 branch, E6 is the layout of commit 13996ba and E7
that of commit e01e86d, which ``make b1`` gives for this commit.
B0's database came from release call R14 (commit 1b6bde3), byte for byte the B0 of this commit.

Patched copy
------------

The bench of the patched copy keeps all twelve released runs. Four directed runs for the counts go
with four of them, ``+test=a,b`` running two tests in one run, since the bench may have twelve runs
at most: ``failures,statistics_failures``, ``ring_reset,statistics_stray``, ``ring,statistics_ring``
and ``table,statistics_healthy``. The model counts each first beat of status 2 or 3 on net_rx and
each read completion with error taken on host_cp, and a ring read of a count must lie between the
model's counts when the block takes the request and when its response leaves.

The first bench run on the patched copy failed in ``statistics_stray``::

    fail run/test=statistics_stray: BENCH FAIL: ring request op 1 address 0103: data 00000002, expected 00000001

A status held valid on net_rx across the end of a core reset was taken twice: once in the cycle
after the reset ended, when the response buffer was already ready but the pins still held
net_rx_ready low, and again when ready rose. The same run fails on the released RTL, so A0 and B0
have this fault (interfaces, section Resets at the ports). RD_SPLITS_FAILED, counted at the pins,
read 1. The patch therefore also gates the buffer's input valid with the pins' reset copy, and with
it the run passes.

Run fb1 (``signoff run signoff/ece_b1.toml --only lock,design,bench,coverage,mutants`` on the
patched copy of b8883bc)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        16 of 16 items passed, 483 s
    PASS  coverage     3 of 3 items passed, 490 s
    PASS  mutants      2 of 2 items passed, 778 s

An earlier run on the same bench with a count written as ``count + 1`` passed mutants with one
survivor, ``u_host_port.u_pages_failed.count[22] stuck at 0``: no run reaches 2^22 failed pages. That
draw is gone with the byte-wise count. Bits 16 to 31 of the counts never toggle at the top level, so
the read path of the upper half is held to its function by the proof of B1's netlist (eq1) and not by
the bench.

Run pf1 (``make proof-b1``): the step rule of ``event_count``, wrap included, by k-induction, and a
cover of the wrap; the saturating bad case fails::

    SBY [prove] summary: successful proof by k-induction.
    SBY [prove] DONE (PASS, rc=0)
    SBY [cover] summary:   reached cover statement event_count_check.wrapped ... step 1
    SBY [saturating] summary:   failed assertion event_count_check.stepped at event_count_check.sv:35.9-35.68 step 1
    SBY [saturating] DONE (FAIL, rc=2)

ECO runs
--------

========  ==========================================================================================
Run       Result
========  ==========================================================================================
E1        logic placed by averaging over its nets: the counts' logic drifted toward the read word, 1,259
          pins over 100 ps and setup -835 ps after the first route; stopped
E2        logic beside the pins it feeds and repair of long wires before routing: 1,636 cells changed,
          refused by the script's own bound of 1,500; repair had buffered B0's nets on estimates too
E3        B0's cells and untouched nets held during that repair: 1,305 cells, setup -3.8 ps at the
          carry of RD_SPLITS_FAILED (23 gates deep); stopped on a missing procedure before saving
E4        the count stepped by bytes (18 gates): setup -394.7 ps in the first round, the registers of
          one count spread over six leaves 52 ps apart in clock arrival; stopped
E5        leaves chosen with their clock arrival, ten new registers a leaf: setup +3.9 ps, hold +3.1 ps,
          1,230 cells; the equivalence check refused it for a loop (a new buffer's input moved onto its
          own output by the step that hangs new loads on B0's buffer trees)
E6        that step limited to B0's buffers, and hold repaired by chains of up to four delay buffers a
          round: converged in four rounds, 1,235 cells; sign-off (WE6) failed on scan enable slews and
          19 hold ends (below)
E7        scan enable from the nearest scan flop, slews read with the test pins free, 5 ps more hold at
          the changed ends: converged in four rounds, 1,283 cells
========  ==========================================================================================

E6's log (``build/ece_b1/eco/eco.log``)::

    eco: 502 logic cells and 83 registers added, 16 registers renamed
    eco: 109 cells of B0 removed, left without loads
    eco: 83 registers hung on 13 leaf nets
    eco: 45 new loads moved onto the buffered copies of their nets
    eco: round 1 leaves 17 pins over the transition limit, worst setup -57.9 ps and hold -60.4 ps (with the margin) on extracted wires
    eco: round 2, 33 (90 buffers) hold ends get delay buffers
    eco: round 4 leaves 0 pins over the transition limit, worst setup 3.5 ps and hold 0.1 ps (with the margin) on extracted wires
    eco: 1235 cells added, resized or removed, largest move 0.864 um

The hold misses of the first round were the upper half of the read word (``held_read_data[16]`` to
``[31]``, -55 to -60 ps with the 3 ps margin): its registers sit on ring_if's gated clock, and the
counts launch from leaves of net_port's and host_port's gates that arrive earlier.

Cells by class (``build/ece_b1/eco/changes.txt``):

==========  ======  =======  =======
class       added   resized  removed
==========  ======  =======  =======
function    585     0        109
scan        7       0        0
hold        106     0        0
transition  419     9        0
total       1,117   9        109
==========  ======  =======  =======

The 16 renamed registers (``ring_out_data[16]`` to ``[31]``, whose synthesis suffix changes from
``$_SDFF_PP0_`` to ``$_DFF_P_``) keep their cells and places. 190 cells of B0 moved, by at most
0.864 um, to make room.

Scan: chains 0 to 14 took 5 or 6 new registers each and now hold 2,133 or 2,134 flops. The seven
runs of odd length (chains 5 to 11) end in an inverter, and chain 15 (ring_clk) is unchanged.

Clock: the 83 new registers hang on 13 leaf nets, none of which clocks a port register: 5 of
net_port's gate, 5 of host_port's completion gate and 3 of ring_if's gate, up to ten new registers a
leaf. ``make leaves-b1`` measures each loaded leaf in B0 and in B1, one layout a session, under B0's
constraints with each layout's own extraction (worst hold slack over every scene at the data pins of
the leaf's registers, worst clock-pin slew at SS)::

    leaf                         sinks_b0 sinks_b1 hold_b0_ps hold_b1_ps slew_b0_ps slew_b1_ps
    clknet_leaf_0__034244_             35       45       12.0        8.1       29.0       36.1
    clknet_leaf_17__034244_            29       39       14.7        4.2       26.3       35.1
    clknet_leaf_1__034244_             34       42       11.6        7.1       29.1       35.2
    clknet_leaf_22__034242_            34       43       41.3        3.6       29.0       36.3
    clknet_leaf_2__034244_             34       35       10.3       11.1       31.1       29.4
    clknet_leaf_3__034244_             34       38       13.5       11.8       28.4       30.5
    clknet_leaf_63__034239_            36       39       20.4       15.2       28.7       32.8
    clknet_leaf_64__034239_            39       49       17.0       10.6       30.5       39.1
    clknet_leaf_66__034239_            38       48       17.9        5.7       30.1       37.4
    clknet_leaf_67__034239_            36       46       14.7       10.1       29.6       36.1
    clknet_leaf_6__034242_             35       36       37.7        6.8       29.5       30.4
    clknet_leaf_70__034239_            36       37       28.3       25.4       28.2       29.3
    clknet_leaf_7__034242_             34       40       42.7        4.1       29.5       34.0

Clock-pin slew at SS rose by up to 8.6 ps, to 39.1 ps, and the worst hold on a loaded leaf is
+3.6 ps at FF (ring_if's leaf 22, which took nine registers of the read word's upper half). A first
version of this table read the constraints before the extraction, so that the port budgets took the
tree's arrival without wires, and gave -0.1 ps at ``u_host_port.read_failed``, whose data comes from
the host_cp_ready pin. The script now reads them after it, as sign-off does, and that end reads
+4.2 ps.

Timing in the layout program's sessions under B0's constraints (``summary_before.rpt`` and
``summary_after.rpt``, all scenes): setup +14.81 ps (B0) and +3.49 ps (B1), hold +4.04 ps (B0) and
+3.10 ps (B1). The port registers' largest offset from their mean clock arrival was 19.2 ps in B0 and
19.1 ps in B1 (``port_spread_*.rpt``).

Equivalence and own checks
--------------------------

Run eq1 (``make equivalence-b1``: B1's final netlist without scan outputs against the patched RTL)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
    registers free (not paired one to one), assuming inputs held at constants: scan_en=0

Run ck1 (B1's own checks on E6; each bad case was refused)::

    PASS eco_change: 1117 cells added, 9 resized, 109 removed (1235 of 1500 allowed), 16 renamed, 190 moved, largest move 0.864 um (_099006_), die and power grid unchanged
    PASS hold_area: 16753 hold buffers, 1360.0 of 22663.0 um2 of cells (6.00%), limit 10%, in ece.def
    PASS slvt_share: 7272 of 138668 cells SLVT (5.2%), LVT 10959, RVT 120437, limit 25%, in ece.def
    PASS scan_shift: 16 chains, 32203 flops (203 to 2134 a chain), at least 64 bits each arrive at scan_out after exactly the chain length
    PASS reset_x: 0 of 26 outputs unknown in 348 samples over 300 ns after a 50 ns reset

The reset check reads B1's synthesized netlist, as A0's does, since the scan outputs of the final
netlist carry the chains' contents. The change check counts removals and renames for B1; its first
version counted four removed cells as renamed, where new cells of the same master took their
places, and now pairs only registers whose names differ in the synthesis suffix. The bad cases: a
cell of B0 moved 3 um, B1 under a bound of 1,000 cells, chain 4 with one flop bypassed (arrives after
2,133 clocks, inverted), and the released 18% hold area, 37.5% SLVT and unreset host_cp_valid cases.

Rebuild
-------

Run CB1 (``make b1 checks-b1`` in a clone of f99c583, whose ECO script is E6's with the chain
listing written without escapes) reused that clone's A0 and B0, which had been rebuilt from the RTL
byte for byte as in R14 (final DEFs 7d8ba26a... and 3916f25f...), and wrote B1 again: its synthesis
and change list equal E6's, and its final DEF (sha256 6df4252f196a60b6...) and GDS (c871f76f22ff736c...)
equal E6's byte for byte. It ended with exit 0 after 14 minutes, with every check of ck1, the
equivalence, the count proof and the leaves' table as above, and each bad case refused. A first attempt at CB1 on de31f52, whose script also read the leaves'
timing before the edits, came out different from E6 from the placement on and was stopped; those
readings now have their own sessions.

Sign-off of E6
--------------

Run qb1 (sign-off groups on E6) was ended after structure, placement, crossings, equiv and rtl had
passed, to keep memory for release call R15; its frozen check failed on the 115 new clock-tree
sinks, which ``signoff/ece_b1.toml`` now lists under ``except`` (run qb1f: frozen passes).

Run WE6 (``signoff run signoff/ece_b1.toml -j 4 --record`` at 35015a5, the whole sign-off on E6 in the B1
branch's worktree) passed lock, size, structure, design, equiv, grid, placement, frozen, lvs,
coverage, rtl, crossings, bench, power, parasitics, corners, macros and gatesim, and failed two::

    FAIL  electrical   7 of 13 items passed, 3858 s
            fail slew/func/SS: 311 pins over; worst u_ring_if.held_read_data[23]$_DFFE_PP_/SE 0.2451 ns (at most 0.1), ...
    FAIL  slack        44 of 45 items passed, 3869 s
            fail hold/shift/FF: -0.003064 ns (at least 0), u_ring_if.held_address[0]$_DFFE_PP_/QN to u_ring_if.held_read_data[8]$_DFFE_PP_/D; 19 of 66862 endpoints miss, by 0.03163 ns in all

It ended after 7,540 s with ``SIGNOFF FAIL ece_b1: 27 passed; failed: slack, electrical``; every
other check passed, DRC, LVS, clocks, sdc, IR drop, gatesim and mutants among them. Its clocks
check gives the loads' effect on E6: the worst clock-pin slew at TT is 28.06 ps, at a new register
(``u_net_port.u_splits_failed.count[5]``), against 24.96 ps in B0 (limit 60), and the port
registers lie within 20.7 ps of their mean at SS (20.6 ps in B0, limit 47.15), 0 of 2,216 over. IR
drop reads 2.41% and 2.39%, and power 135.3 mW at TT. Its ``--record`` wrote B1's figures into a
copy of ``runs/signoff.csv`` that was not kept, since the run failed.

- The slews are those of scan enable nets. E6 gave each new register the scan enable net of the
  chain flop before which its run went in, which can lie far away, and held those nets out of the
  repair, as B0's untouched nets. The layout program leaves a net under case analysis out of its
  slew reports, so the ECO's own rounds did not see them.
- The hold misses are ring_clk to core_clk ends of the read word's low half in shift mode, where
  the two clocks are timed together: held_address through the selection module to
  held_read_data. The ECO's sessions read them 3 ps over B0's uncertainty, and sign-off 3.1 ps under
  it.

E7 mends both: each new register takes the scan enable of its nearest scan flop of B0, whose net may
then be repaired, the slews are read with scan_en and test_mode free, and the changed ends keep 5 ps
of hold more than the rest (8 ps over the uncertainty in all). Its log::

    eco: round 1 leaves 15 pins over the transition limit, worst setup -86.1 ps and hold -63.2 ps (with the margin) on extracted wires
    eco: round 4 leaves 0 pins over the transition limit, worst setup 8.1 ps and hold 0.0 ps (with the margin) on extracted wires
    eco: 1283 cells added, resized or removed, largest move 0.756 um

E7 adds 585 function cells (502 logic, 83 registers), 7 scan inverters, 132 hold buffers and 437
transition buffers, resizes 13 cells and removes 109, and moves 210 cells of B0 by at most 0.756 um.
The layout program's sessions read setup +8.07 ps and hold +4.65 ps, and port registers within
19.0 ps of their mean. Its loaded leaves (``make leaves-b1``)::

    leaf                         sinks_b0 sinks_b1 hold_b0_ps hold_b1_ps slew_b0_ps slew_b1_ps
    clknet_leaf_0__034244_             35       45       12.0        8.4       29.0       36.1
    clknet_leaf_17__034244_            29       39       14.7        9.5       26.3       35.2
    clknet_leaf_1__034244_             34       42       11.6        7.1       29.1       35.4
    clknet_leaf_22__034242_            34       43       41.3       14.3       29.0       36.3
    clknet_leaf_2__034244_             34       35       10.3       11.0       31.1       29.4
    clknet_leaf_3__034244_             34       38       13.5       11.6       28.4       30.8
    clknet_leaf_63__034239_            36       39       20.4       15.1       28.7       33.1
    clknet_leaf_64__034239_            39       49       17.0       11.5       30.5       39.1
    clknet_leaf_66__034239_            38       48       17.9       14.4       30.1       37.3
    clknet_leaf_67__034239_            36       46       14.7       10.2       29.6       35.9
    clknet_leaf_6__034242_             35       36       37.7        9.4       29.5       30.5
    clknet_leaf_70__034239_            36       37       28.3       26.3       28.2       29.0
    clknet_leaf_7__034242_             34       40       42.7        8.0       29.5       33.6

``make b1 checks-b1`` at e01e86d (in the clone of CB1, whose A0 and B0 it kept) wrote E7 (final DEF
sha256 15969f13c79c36a6..., GDS ddc99cd9c248a340...) in 11 minutes with exit 0, and every B1 check
passed with its bad case refused::

    PASS eco_change: 1161 cells added, 13 resized, 109 removed (1283 of 1500 allowed), 16 renamed, 210 moved, largest move 0.756 um (_093349_), die and power grid unchanged
    PASS hold_area: 16779 hold buffers, 1361.9 of 22666.6 um2 of cells (6.01%), limit 10%, in ece.def
    PASS slvt_share: 7290 of 138712 cells SLVT (5.3%), LVT 10949, RVT 120473, limit 25%, in ece.def
    PASS scan_shift: 16 chains, 32203 flops (203 to 2134 a chain), at least 64 bits each arrive at scan_out after exactly the chain length
    PASS reset_x: 0 of 26 outputs unknown in 348 samples over 300 ns after a 50 ns reset
    Verdict: EQUIVALENT (exit 0)   (E7's final netlist against the patched RTL)

The picture in ``doc/layout_b1_changes.png`` shows E7.

Run qb7 (``signoff run signoff/ece_b1.toml --only slack,electrical,frozen`` on E7, in that clone)::

    PASS  frozen       6 of 6 items passed, 210 s
            note: clock_tree: frozen.except allows 115 changes
    PASS  electrical   13 of 13 items passed, 647 s
    PASS  slack        45 of 45 items passed, 649 s
    setup/func/SS   0.013938 ns (at least 0), host_ev_key[2] to u_host_port.ev_main[278]$_DFFE_PP_/D
    setup/shift/SS  0.4762 ns (at least 0), core_rst_n to u_ring_if.u_core_reset_sync.first_stage$_DFF_P_/D
    hold/func/FF    0.004846 ns (at least 0), u_solver.u_rebuild_buffer.first_beats[7112]$_DFF_P_/QN to ...first_beats[6600]$_DFF_P_/SI
    hold/shift/FF   0.002315 ns (at least 0), u_ring_if.held_address[2]$_DFFE_PP_/QN to u_ring_if.held_read_data[26]$_DFFE_PP_/D
    slew/func/SS    0 pins over; worst load_slew44035/A 0.09897 ns (at most 0.1)

Setup, hold in the functional mode and the worst transition are B0's own paths, within 1.2 ps of
R15's figures for B0 under the same constraints (setup +12.8 ps, hold +4.8 ps, 98.95 ps). The worst
end of the change is the read word's hold in shift mode, +2.3 ps, where the ECO's session read
8 ps over the uncertainty.

Run qb7c (``--only clocks,equiv,rtl,structure,crossings`` on E7) passed all five, clocks after
4,205 s::

    slew/func/TT    28.115 ps (at most 60), u_net_port.u_splits_failed.count[5]$_SDFFE_PP0P_/CLK; 0 of 32209 pins over
    port_skew/func/SS/core_clk  0.020375 ns (at most 0.04715), u_enc_acc.tx_data[82]$_DFF_P_/CLK at 0.3678, mean 0.3474; 0 of 2216 port registers over

The worst clock-pin slew rose from B0's 24.96 ps to 28.1 ps, at a new register, and the port
registers' spread stayed at 20.4 ps (20.6 ps in B0).

=====================================  ==================  ==================
figure, B0's constraints and limits    B0 (R15)            B1, E7 (qb7)
=====================================  ==================  ==================
setup WNS at SS, func / shift          +12.8 / +475.3 ps   +13.9 / +476.2 ps
hold WNS at FF, func / shift           +4.8 / +4.8 ps      +4.8 / +2.3 ps
worst transition at SS                 98.95 ps            98.97 ps
worst clock-pin slew at TT             24.96 ps            28.1 ps (qb7c)
port registers from their mean, SS     20.6 ps             20.4 ps (qb7c)
=====================================  ==================  ==================

Not run or open
---------------

- No whole sign-off of E7 has run, and no release call has rebuilt B1 from a clean clone, so B1 is
  not signed off and release 1.2 is not made. ``runs/signoff.csv`` holds no B1 row yet.
- The hand-off views of vr4 are E6's; E7's have not been written.
- B1's setup margin in the layout program's sessions is 8.1 ps, against 14.8 ps in B0.
