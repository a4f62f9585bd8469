Closing pass: layouts from commits and the whole sign-off
=========================================================

This pass took the design from the frozen RTL to routed layouts built from commits, and ran the
sign-off command whole on two of them (W2 and W3). Four report lines called for changes after the
freeze: two in the RTL, one in the SDC and one in the clock tree. Each stage writes its database and
DEF, and a stage runs again only when the content of one of its inputs changes.

Runs
----

Setup and hold are the layout program's, func mode, SS and FF, on extracted parasitics after
detailed routing. The global-route column is the gate that decides whether detailed routing starts
(floor -40 ps). Clock slew is the project's check, the worst pin of the whole tree at TT.

====  ===================  ==========  ==========  =========  =========  ===============================
Run   Scripts and RTL      global      setup SS    hold FF    area um2   clock slew at TT
                           route
====  ===================  ==========  ==========  =========  =========  ===============================
L8    b064495, new flow    -39.9 ps    -13.5 ps    +12.3 ps   36,290     n/m
L9    443b156              +11.7 ps    +17.7 ps    +6.0 ps    36,282     73.8 ps, 12 pins over 60
L10   clone                -3.4 ps     -1.3 ps     n/m        36,455     69.6 ps, 2 pins over 60
L11   clone                -10.8 ps    +4.3 ps     n/m        36,310     60.9 ps, 1 pin over 60
L13   clone                +7.9 ps     +17.8 ps    n/m        36,463     81.3 ps, 10 pins over 60
L14   02c3e57              -5.4 ps     +1.7 ps     +8.3 ps    36,386     56.5 ps, none over 60
L15   9674c95              +4.0 ps     +13.2 ps    +11.8 ps   36,546     81.3 ps, 9 pins over 60
====  ===================  ==========  ==========  =========  =========  ===============================

Every run routed with no overflow and no router violation. L8 ran the RTL of b064495 with the new
macro clock scheme but without the clock-gate delay. L10, L11 and L13 ran on a clone with scripts
that are not committed in that form; L12 is left out, since its clock slew was not measured. L14
was made in a clone with exactly the inputs of 02c3e57 (RTL, SDC, flow and synthesis scripts
compared file by file), and `make gds` at 02c3e57 found every stage's stamp unchanged, so L14 is
the layout of that commit.

Changes and their reasons
-------------------------

- W1, crossings, reset/core_rst_n: the raw core reset reached the unit clock-gate enables and 626
  more pins in func mode. Synthesis had merged the reset synchronizer's AND-OR test bypass into one
  OA222 whose consensus term passed the raw pin. The bypass is now an instantiated AO22 and
  inverter (b064495).
- C3, global route: -48.8 ps on host_ev_ready. One synchronizer gated the ready and valid pins of
  both port groups from far away. A first try gave each group its own second stage on the shared
  first stage, and the scratch crossings run P5x on L8 refused it: "stage 1 of 2
  (u_core_reset_sync.first) must feed one flip-flop of its own clock and nothing else". Since
  8419830 each port group has a reset stage of its own, one flop behind the synchronizer, which
  releases one cycle after the units. The placed WNS went from -114.2 ps (L8's placement) to
  -7.7 ps, and the crossing passes.
- L6, clock-pin slew: the macro clock buffers hung long wires on upper tree nets (121.4 ps at TT).
  Each macro clock pin now has a strong driver beside its tap, repeaters every 60 um and a buffer
  beside the pin (69c1cda, 8c3ac30). The root wire from the north edge to the centre has a repeater
  too, and the tree is built to 35 ps of estimated slew at SS (02c3e57). Routed slews came out up
  to 50% above the estimate. At 40 ps (L15) the decode gate's first buffer reached 81.3 ps at TT,
  and upsizing every buffer on a long net (L12, L13) overloaded the gate outputs.
- L8, routed setup: -13.5 ps at u_host_port.u_clock_gate.u_icg/ENA from host_rq_valid. A gate's
  clock pin arrives a subtree ahead of its registers, while the host budget counts from their mean,
  which left the enable about 35 ps. Every gate whose enable an input pin reaches now gets one buffer
  ahead of its clock pin (69c1cda).
- W2, exceptions: "3 of 18 exceptions match no path in any mode", the raw-reset bounds to the ready
  and valid outputs. Those pins now fall through the clear pins of the reset flops, which the timer
  does not trace, so the bounds were dropped (73509fe).

Whole sign-off W2 (layout L9, commit 443b156)
---------------------------------------------

`signoff run signoff/ece.toml -j 4 --record --out build/signoff/full`, 85 minutes::

    PASS  crossings    7 of 7 items passed, 235 s
    PASS  slack        45 of 45 items passed, 1828 s
    PASS  ir           2 of 2 items passed, 2969 s
    PASS  gatesim      24 of 24 items passed, 3853 s
    FAIL  exceptions   2 of 3 items passed, 3962 s
            fail paths: 3 of 18 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:97, set_max_delay at constraints/func.sdc:99, set_max_delay at constraints/func.sdc:101
    PASS  clocks       16 of 16 items passed, 3963 s
    PASS  routing      5 of 5 items passed, 4674 s
    PASS  drc          3 of 3 items passed, 4962 s
    PASS  mutants      2 of 2 items passed, 5081 s
    OPEN  goals        2 of 4 items passed, 0 s
    SIGNOFF FAIL ece (not signed off): 26 passed; failed: exceptions; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, design, structure, equiv, lvs, grid, placement, coverage,
parasitics, electrical, rtl, corners, bench, power, macros, constrained and sdc.

=====================  ===========================================================
Figure (W2)            Value
=====================  ===========================================================
setup, func            +16.2 ps SS, +94.5 ps TT, +135.1 ps FF
hold, func             +25.4 ps SS, +19.8 ps TT, +9.5 ps FF
setup, shift           +534.6 ps SS
hold, shift            +9.5 ps FF
clock                  latency 311 ps at SS, skew 43 ps, port skew 27.7 ps, sink slew 37.0 ps at TT
IR drop                1.92% VDD, 1.95% VSS (13.6 mV), static
power                  134.9 mW on the workload, 91.5 mW of it in the macros
DRC                    0 beyond stock (45,946 stock markers not judged)
router violations      0
utilisation            59.9% (cells 18,353 um2, macros 17,694 um2, core 60,529 um2)
=====================  ===========================================================

Whole sign-off W3 (layout L14, commit 1ba8d11)
----------------------------------------------

`signoff run signoff/ece.toml -j 4 --record --out build/signoff/full`, 86 minutes, verdict
SIGNOFF OPEN: everything that failed stands in the pending list, and that is the two read-return
goals alone::

    PASS  crossings    7 of 7 items passed, 1071 s
    PASS  lvs          7 of 7 items passed, 1392 s
    PASS  electrical   13 of 13 items passed, 2548 s
    PASS  slack        45 of 45 items passed, 2558 s
    PASS  ir           2 of 2 items passed, 3314 s
    PASS  drc          3 of 3 items passed, 4642 s
    PASS  exceptions   3 of 3 items passed, 4711 s
    PASS  clocks       16 of 16 items passed, 4712 s
    PASS  routing      5 of 5 items passed, 4966 s
    PASS  mutants      2 of 2 items passed, 5004 s
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_read_cycles_per_beat_cancel: 1.053 (at most 1)
            fail bench_read_cycles_per_beat_two_down: 1.069 (at most 1)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ece (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks passed as well: lock, size, design, structure, equiv, placement, rtl, bench,
grid, coverage, macros, parasitics, corners, power, gatesim, constrained and sdc. Not
applicable were frozen (nothing is frozen at A0), antenna (the kit has no antenna rules), rebuilt
and levels (no hardened block or rebuilt view), faults (none listed) and record (written by this
run, so nothing was compared).

=====================  ===========================================================
Figure (W3)            Value
=====================  ===========================================================
setup, func            +11.4 ps SS (host_ev_data[170] to ev_main[170]), +98.2 ps TT, +141.6 ps FF
hold, func             +19.3 ps SS, +9.0 ps TT, +4.6 ps FF
setup, shift           +492.0 ps SS, +613.6 ps TT, +676.9 ps FF
hold, shift            +19.3 ps SS, +9.0 ps TT, +4.6 ps FF
clock                  latency 352 ps at SS, skew 34 ps, port skew 19.0 ps, sink slew 26.9 ps at TT
IR drop                1.79% VDD (12.5 mV), 1.88% VSS (13.2 mV), static, fed at 42 M7 pin shapes
power                  136.3 mW on the workload, 91.5 mW of it in the macros
DRC                    0 beyond stock (45,395 stock markers not judged)
router violations      0
utilisation            60.1% (cells 18,457 um2, macros 17,694 um2, core 60,529 um2)
cells                  86,945 synthesized, 122,532 placed, 23,091 registers
coverage, mutants      100% lines and branches; 30 of 30 and 20 of 20
=====================  ===========================================================

Hold is +4.6 ps at FF, measured with the specification's 5 ps of hold uncertainty, so it passes. It
is under the flow's 10 ps aim for B0, however. The project's prediction counts one endpoint under 10 ps and four nets over 100 ps,
five ECO cells in all.

Project checks on L14
---------------------

`make checks-placed checks-final` on a copy of the tree with L14's build (the checks read it only).
Each check also failed on its bad case, as it must.

=================  ==================================================================================
Check              Result on L14
=================  ==================================================================================
scan shift         PASS: 16 chains, 23,085 flops (203 to 1,526 a chain), final netlist
four-state reset   PASS on the RTL and the synthesized netlist: 0 of 14 control outputs unknown
SLVT share         PASS: 4.1% (5,020 of 122,532 cells), final DEF
utilisation        PASS: 58.6% of the core, densest 20 um bin 69.2% (bounds 65% and 80%), placement
predicted B0 ECO   PASS: 5 cells (4 nets over 100 ps at SS, 1 endpoint under 10 ps of hold at FF)
port arrival       PASS: 35.9 ps at SS (u_net_pins_reset.stage), 27.8 ps at FF, window 47.2 ps
clock-pin slew     PASS: 56.5 ps at TT, 61.2 ps at SS, both on a macro clock repeater's input
=================  ==================================================================================

The scan check first failed to run on the final netlist, since its filler cells have no model. The
simulation copy now leaves them out (7ae882b).

Function
--------

Run F6 (commit 5033dc8) passed lock, design, bench (16 of 16 items), coverage (100% of lines and
branches) and mutants, now 30 of 30 over all modules and 20 of 20 in control logic. New bench
phases catch the five survivors of F5. Four of those mutants change one slot or one context only
(slot 8, slot 16, context 6, and the job registers of a read on an unloaded entry), so the phases
go through every slot or reach that context on purpose. The fifth held the network port's clock
gate open. It is caught because the idle outputs must not move for 64 cycles after a core reset.
The goals for read return with effective cancels (1.053) and with two data nodes down (1.069)
stay open.

Weaknesses found on the way
---------------------------

These came up while the tests were written. None is proven a fault, and the bench does not test
them:

- Eviction contexts, by reasoning only: the interface holds host_ev_ready low at beat 0 while eight
  pages have had beat 0 taken and no completion offered. A context returns to the pool when
  host_port takes the eviction record into its own register, which can happen before the completion
  is offered while host_cp is held. The block could then take a ninth page.
- net_cmd_cancel after reset, by reasoning only: net_port can load slot_tracker's unreset
  cmd_cancel while net_cmd_valid is low, whenever its clock runs before the first read command, for
  example during an eviction. The specification wants the control fields known after reset in
  every cycle. The four-state reset check watches 300 ns with no traffic and cannot see this.
- Slot choice, seen in simulation: when the tracker's clock is gated right after a slot is
  released, the next read can get a higher free slot. The interface names no particular slot.
