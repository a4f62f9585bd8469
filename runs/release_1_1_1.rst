Release 1.1.1: B0 under its own limits
======================================

Release 1.1's call R14 gave ``SIGNOFF PASS ece_b0``, but B0's configuration included A0's locked
limits, since B0 had none of its own, and an included file cannot set a second value. The sign-off
command therefore judged B0's signal transitions against A0's 150 ps, and the 100 ps stood only in
B0's constraints and in the own check ``check-b0-limits``, under a pending row whose reason blamed
the command. That was wrong: a configuration includes the locked limits of its own name, and B0 had
none (design review, DR-11).

Commit 21b3405 adds the locked ``signoff/ece_b0.limits.toml`` (A0's limits with 100 ps on signal nets
and 10 ps of hold uncertainty in every clock entry, both modes) and ``signoff/ece_b1.limits.toml``
for the next revision. ``signoff/ece_b0.toml`` includes B0's limits and ``signoff/design.toml`` and
nothing of A0's. ``signoff/ece_b0_clocks.toml``, the pending row, the own check ``check-b0-limits``
with its script and bad case go. B0's constraints keep their own ``set_max_transition 100`` and
10 ps of hold uncertainty. ``make signoff`` takes ``SIGNOFF_LEVELS``, so that one call can sign off
B0 alone after rebuilding both layouts.

The bar binds: A0 under B0's configuration
------------------------------------------

Run xb0: ``signoff run signoff/ece_b0.toml -D layout=ece --only slack,electrical,sdc`` on A0's layout
L27 (the final DEF, GDS and synthesized netlist of R14's clone, sha256 7d8ba26a... for the DEF), in a
worktree of 21b3405. It ended ``SIGNOFF FAIL ece_b0`` after 4,456 s, on the electrical check alone::

    FAIL  electrical   7 of 13 items passed, 919 s
            fail slew/func/SS: 36 pins over; worst rebuffer38976/A 0.1412 ns (at most 0.1), load_slew42573/A 0.1388 ns (at most 0.1)
            fail slew/func/TT: 16 pins over; worst rebuffer38976/A 0.1397 ns (at most 0.1), rebuffer33967/A 0.1344 ns (at most 0.1)
            fail slew/func/FF: 14 pins over; worst rebuffer38976/A 0.1393 ns (at most 0.1), rebuffer33967/A 0.1336 ns (at most 0.1)
    PASS  slack        45 of 45 items passed, 923 s
    PASS  sdc          23 of 23 items passed, 4456 s

The shift mode's slews read the same. Hold at FF came out 5.0 ps lower than A0's own run, by the
uncertainty, and the sdc items held both modes' constraints to B0's clock entries (from
``report.json`` and the constraints as read, ``timing/func/FF/effective.sdc``)::

    hold/func/FF        0.005348 ns (at least 0), u_solver.u_rebuild_buffer.second_beats[615]$_DFF_P_/QN to ...second_beats[258]$_DFF_P_/SI
    uncertainty/func    holds at 3 corners
    uncertainty/shift   holds at 3 corners
    set_clock_uncertainty -hold 0.010000 core_clk
    set_clock_uncertainty -hold 0.010000 ring_clk
    set_max_transition 0.100000 [current_design]

These are the "before" figures of B0's ECO under B0's own limits: 36 pins over 100 ps at SS in each
mode, the worst at 141.2 ps, and hold +5.3 ps with 10 ps of uncertainty.

Release call R15
----------------

R15 is ``make signoff SIGNOFF_LEVELS=ece_b0 SIGNOFF_FLAGS=--release`` in a fresh clone of 21b3405,
with ``build/`` a link to an empty folder. It began at 11:15 UTC and ended at 13:26 (131 minutes)
with exit 0. Synthesis and the A0 flow wrote layout L27 again, and the B0 ECO ran the rounds of B12.
The final files of both levels equal R14's byte for byte (sha256):

=====  ==================  ==================
level  final DEF           GDS
=====  ==================  ==================
A0     7d8ba26a8e86307d..  2a57ac7defa978cc..
B0     3916f25fd862519f..  1158b84257af4d02..
=====  ==================  ==================

Only B0's sign-off ran. A0's configuration, limits and layout are those of R14, so R14's
``SIGNOFF PASS ece`` stands on these checksums. A0's run was left out to keep memory for the B1
work beside the call. The machine's memory, with that work running, was sampled every 30 s. It
peaked at 44.5 GB at 13:03, while a partial sign-off of B1 ran beside the call for about ten
minutes; that run was ended, and outside that window the peak was 39.8 GB.

The log (``build/signoff/full_b0.log`` of the clone) ends::

    PASS  lock, size, design, structure, placement, grid, equiv, frozen, lvs, rtl, bench, crossings,
          coverage, electrical, parasitics, slack, corners, power, macros, ir, gatesim, routing,
          exceptions, constrained, clocks, sdc, drc, mutants, goals (5 of 5)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ece_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report (``build/signoff/full_b0/report.json``) has verdict PASS, release true and an empty
``not_run``. Its items now hold B0 to its own limits::

    slew/func/SS    0 pins over; worst load_slew44035/A 0.09895 ns (at most 0.1)
    hold/func/FF    0.004844 ns (at least 0), u_solver.u_rebuild_buffer.first_beats[7112]$_DFF_P_/QN to ...first_beats[6600]$_DFF_P_/SI
    setup/func/SS   0.012774 ns (at least 0), host_ev_data[128] to u_host_port.ev_main[128]$_DFFE_PP_/D
    setup/shift/SS  0.47531 ns (at least 0), core_rst_n to u_ring_if.u_core_reset_sync.first_stage$_DFF_P_/D
    port_skew/func/SS/core_clk  0.020592 ns (at most 0.04715), 0 of 2213 port registers over
    slew/func/TT    24.96 ps (at most 60), u_dec_acc.s2_word[0][44]$_DFF_P_/CLK; 0 of 32126 pins over
    drop/VDD        2.4131 % (at most 3), 16.9 mV
    drop/VSS        2.3886 % (at most 3), 16.7 mV
    uncertainty/func  holds at 3 corners

Every figure equals R14's, power 135.3 mW at TT included, so ``runs/signoff.csv`` stays as it is
(record 19 of 19). This is the first whole sign-off with the bench whose tests run in initial blocks
of their own: bench 16 of 16, coverage 100% of lines and branches, mutants 30 of 30 and 20 of 20,
gatesim 24 of 24.

The own checks (``build/checks.log`` of the clone) pass, and each bad case is refused::

    PASS scan_shift: 16 chains, 32120 flops (203 to 2128 a chain), at least 64 bits each arrive at scan_out after exactly the chain length
    PASS reset_x: 0 of 26 outputs unknown in 348 samples over 300 ns after a 50 ns reset
    PASS slvt_share: 7123 of 137520 cells SLVT (5.2%), LVT 10903, RVT 119494, limit 25%, in ece.def
    PASS utilisation: 63.1% of the core (cells 20511 um2, macros 17694 um2, core 60529 um2), floorplan target 52%, bound 65%; densest 20 um bin 67.2% at (182, 182) um, bound 80%
    PASS eco_size: 31 predicted cells, budget 1500: 31 signal nets over 100 ps at SS, 0 endpoints under 10 ps of hold at FF
    PASS eco_change: 140 cells added, 80 resized (220 of 3000 allowed), 69 moved, largest move 1.134 um (_101663_), 0 removed, die and power grid unchanged
    PASS hold_area: 16648 hold buffers, 1352.4 of 22549.9 um2 of cells (6.00%), limit 10%, in ece.def
    PASS slvt_share: 7160 of 137660 cells SLVT (5.2%), LVT 10920, RVT 119580, limit 25%, in ece.def
    Verdict: EQUIVALENT (exit 0)   (B0's final netlist against the RTL)

The refused cases: chain 4 with a flop bypassed, an unreset host_cp_valid, 37.5% SLVT, a 155.3%
bin, 2,878 predicted cells with the nets unbuffered, a cell moved 3 um and 18% hold area.

Not run or open
---------------

- A0's whole sign-off did not run in R15 (its verdict stands on R14 and the checksums above).
- A0 ends with 36 pins over 100 ps at SS under B0's limits (run xb0), all under A0's 150 ps; the ECO
  repairs them.
