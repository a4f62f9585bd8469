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
