Layout of the 64-beat rebuild buffer
====================================

The 64-beat rebuild buffer adds 8,632 flops to the same outline, macros and pin plan. We first laid
out the buffer as the RTL of the change wrote it, with a load multiplexer in front of every flop, and
then with clock gates on its entries. Layout L26 routes clean, meets setup and hold in the layout
program's timing, and holds the port registers within 15 ps of their mean arrival. L27 is the same
flow on the packed storage of commit 227ed71 (record *Sign-off of A0 and B0 for release 1.1*), and
it is the A0 of this release.

Runs
----

P6 and P7 are probes on a copy of 6fee1d9 with only the buffer of 64 beats and four contexts (no
hand-off). L23 to L26 carry the whole change (99b953b and later). Setup and hold are the layout
program's at SS and FF in the func mode, with propagated clocks after the tree.

====  ===============================================  =========  ==========  ========  ==========================================
run   change                                           cells      stage       setup     result
====  ===============================================  =========  ==========  ========  ==========================================
P6    64 beats, a load multiplexer at every flop       119,759    placement   -132.6    68.6% after legalisation
P7    one gate for each half entry, on the solver's    88,096     global      -10.3     clock wire 215,205 um, slews to 182 ps
      gated clock                                                 route
L23   a gate for each half entry in each decode slice  88,936     global      -42.6     host gate enable, see below
      (256), on the solver's gated clock                          route
L24   the 256 gates on the ungated clock               88,936     route       -5.6      sign-off slack -6.95 ps (run Q1)
L25   L24 with the buffer held in the west band        88,936     clock tree  -520.2    skew 166.8 ps, stopped
L26   L24 with two host port gates                     88,865     route       +22.1     hold +10.5 ps, DRC 0 (run Q2)
L27   L26 with the buffer's storage as a packed array  88,865     route       +14.8     hold +9.0 ps, DRC 0 (run Q3)
====  ===============================================  =========  ==========  ========  ==========================================

Load multiplexers
-----------------

Written as an array with a write enable, every buffer flop gets a multiplexer, and the 32-entry read
select adds an AND-OR tree on top. P6 synthesized to 119,759 cells against 86,770 before, and the
legalised placement reached 68.6% of the free core. With a clock gate for each half entry the
multiplexers go, and the netlist is 88,096 cells (P7). P7's 64 gates each clock the 269 flops of a
half entry, which the placer spreads over the whole band, so the tree carried 215,205 um of wire
against 34,114 um in L22, and repair left slews up to 182 ps. L23 gives each half entry a gate in each
decode slice, so a gate clocks 64 flops next to one slice's lanes, and the tree wire fell to 132,113
um.

Gate level and the host port enable
-----------------------------------

In L23 the entry gates hung below the solver's gate. The buffer flops, more than half of all
registers, then arrived later than the rest, and the port budgets, which count from the mean arrival
of all registers, moved with them. The host port gate's enable, which host_rq_valid reaches, missed
by 42.6 ps at global route::

    612.95 1040.36 v input external delay
                   ...
                   1140.40   data arrival time
                   1097.85   data required time
    reference pin: u_solver.u_rebuild_buffer.second_beats[9][64]/CLK at 427.41 ps

L24 clocks the entry gates from the ungated clock (a write comes only from a product register, which
keeps the solver's gate enabled in that cycle). The tree then spanned 346.4 to 371.9 ps, and the
enable still missed by 5.6 ps after routing. The sign-off command's slack check on L24 (run Q1,
``signoff run signoff/ece.toml --only slack``, 16 minutes) agreed::

    FAIL  slack        44 of 45 items passed, 938 s
            fail setup/func/SS: -0.006954 ns (at least 0), host_rq_valid to u_host_port.u_clock_gate.u_icg/ENA; 1 of 66712 endpoints miss, by 0.006954 ns in all
    figures: period_ns=0.943 setup_slack_ns=-0.006954 hold_slack_ns=0.010213

The gate's clock pin arrives a whole subtree ahead of its registers, which run along the whole west
edge. L26 gives ``host_port`` two gates, one for the eviction input and the completion output in the
north half and one for the read request input and the read data output in the south half. Each
subtree is half as long, and the enable paths pass: the worst setup end of L26 after routing is
host_cp_ready to a host_cp register at +22.1 ps.

West band for the buffer
------------------------

Rebuilt beats flow from the solver lanes in the decode channels to host_rd on the west edge, so L25
held the buffer's flops and gates in the west 60% of the band between the decode and encode macros
(an inclusive region over 10,956 um2 for 6,367 um2 of flops and gates). The band then held the
buffer alone: the ring interface was pushed east, away from its pins in the north-west corner, and
the tracker to the south-east. Placement missed by 520.2 ps and the tree's skew reached 166.8 ps, so
the run was stopped. In L24 and L26 the placer spreads the buffer over the band between the decode
and encode macros and the area east of the last decode slice, near the solver lanes where the
products are made, and the 32-entry read select of each slice ends in the head register. We keep that
placement (``doc/layout.png``).

L26
---

=====================================  =================  ==================
figure                                 L22 (release 1.0)  L26
=====================================  =================  ==================
cells synthesized                      86,770             88,865
cells placed, routed                   122,371            135,676
design area, utilisation (routed)      36,426 um2, 60%    40,233 um2, 66%
clock latency at SS, skew              336.2-351.0, 14.7  358.3-373.8, 15.6
clock tree wire                        34,114 um          129,450 um
setup, hold (layout program)           +4.4, +14.0 ps     +22.1, +10.5 ps
router violations                      0                  0
port registers about their mean        14.1 ps (W6)       15.0 ps
=====================================  =================  ==================

Global routing left no edge short of tracks. Seven percent of the die asks for more than 115% of the
tracks, up to 143% near (117.4, 159.6) um, at the mouth between the first two encode macros, and the
router finished with no violation.

The layout program counts 66% of the free core after routing, above the 65% that the B0 margin in
the specification aims at. That margin exists so that the ECO's cells legalise within 2 um. We keep
the buffer and the outline, because the routed layout has no overflow, no router violation and
positive slack at every corner. The own utilisation check reads the placement, as the specification
says, and passes on L26 (``make check-utilisation``)::

    PASS utilisation: 63.1% of the core (cells 20518 um2, macros 17694 um2, core 60529 um2), floorplan target 52%, bound 65%; densest 20 um bin 67.2% at (182, 182) um, bound 80%

The predicted B0 ECO on L26 is 34 cells, against a gate of 1,500 (``make check-eco-size``: 34 signal
nets over 100 ps at SS, no end under 10 ps of hold at FF).

Not run or not checked
----------------------

- P6, P7 and L25 stopped before routing, and L23 at global route. Only L24 and L26 were routed.
- No sign-off run other than Q1 and Q2 read these layouts. The whole sign-off of the release is
  recorded in *Sign-off of A0 and B0 for release 1.1*.
