Sign-off of A0 and B0 from a clone
==================================

Runs W5 (A0, ``signoff/ece.toml``) and WB4 (B0, ``signoff/ece_b0.toml``) are the whole sign-off of
both revisions from a clone of the repository, with ``--record``. Neither is signed off: besides the
two read-return goals, both fail the sign-off command's port skew and port buffer items. Every own
check passes.

How the runs were made
----------------------

- A0: ``make signoff SIGNOFF_FLAGS=--record`` in a clone of d9d5efb. Its ``build/`` held a copy of
  the build of the trial layout L21, which differed from d9d5efb only in ``flow/cts.tcl`` and
  ``flow/procs.tcl``, so the content stamps rebuilt the clock tree, global route, detailed route,
  fill and stream from the commit. The final DEF equals that of L21 (sha256 9355c1a3...).
- B0: the first ECO of that clone (B3) left setup at -1.2 ps and a slew of 108.5 ps, so its run was
  stopped. The clone was brought to abd5f51, which changes only ``eco/b0.tcl``, ``make b0`` built
  B4, and WB4 ran by hand with the same command as the Makefile's (``signoff run
  signoff/ece_b0.toml -j 4 --record``), beside W5. The ``make signoff`` call was stopped before its
  own B0 run, so that B0 ran once.
- The own checks ran beside the sign-off, as ``make signoff`` starts them (``build/checks.log``).
- A from-scratch ``make gds b0`` in a second clone, with ``build/`` empty, at b0bde70 (which has
  the inputs of abd5f51) took 11.7 minutes and wrote the same final DEF and netlist for A0
  (9355c1a3..., 3e7affda...) and for B0 (abc45121..., e19c53b1...) as the clone of the runs.

W5 and WB4 took 91 and 93 minutes at ``-j 4`` side by side, with up to 43 GB of the machine's
48 GB in use.

Summary lines
-------------

W5::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: host_ev_data[133]
    PASS  slack        45 of 45 items passed
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.050689 ns (at most 0.04715),
            u_enc_acc.y_data[232]$_DFF_P_/CLK at 0.3757, mean 0.325; 6 of 2212 port registers over
    OPEN  goals        3 of 5 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ece (not signed off): 25 passed; failed: clocks, electrical; open: goals

WB4::

    PASS  frozen       6 of 6 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: host_ev_data[133]
    PASS  slack        45 of 45 items passed
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.050924 ns (at most 0.04715), ...
    OPEN  goals        3 of 5 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ece_b0 (not signed off): 26 passed; failed: clocks, electrical; open: goals

Figures
-------

========================================  ==================  ==================
figure                                    A0 (W5)             B0 (WB4)
========================================  ==================  ==================
setup WNS at SS, func / shift (ps)        +5.1 / +523.6       +5.6 / +524.3
hold WNS at SS / TT / FF (ps)             +31.1 / +19.5 / +9.8  +26.1 / +14.4 / +4.6
worst transition at SS (ps), limit        125.1, 150          91.9, 100
port skew at SS (ps), limit 47.15         50.7                50.9
clock-pin slew at TT (ps)                 25.5                25.5
static IR drop, VDD / VSS                 1.77% / 1.84%       1.77% / 1.84%
power on the workload (mW)                136.1               136.3
DRC beyond stock, router violations       0, 0                0, 0
utilisation of the core                   60.3%               60.4%
placed cells                              124,598             125,783
cells added, resized, moved (frozen)      n/a                 1,185, 197, 76
coverage, mutants                         100%, 100%          100%, 100%
========================================  ==================  ==================

Setup and hold are the sign-off command's, with 28 ps of setup uncertainty, 5 ps (A0) and 10 ps
(B0) of hold uncertainty, 5% OCV and 10% on the typical-only macros; figures that touch the macros
are estimates. Power is at TT on the workload run.

Own checks
----------

From ``build/checks.log`` of the clone, on L21 and B4, each with its bad case failing as it must::

    PASS scan_shift: 16 chains, 23087 flops (203 to 1526 a chain)
    PASS reset_x: 0 of 26 outputs unknown in 348 samples over 300 ns after a 50 ns reset   (RTL, netlist)
    PASS slvt_share: 4084 of 124598 cells SLVT (3.3%) ... in ece.def                      (A0)
    PASS utilisation: 58.3% of the core ...; densest 20 um bin 63.7% at (122, 62) um
    PASS eco_size: 11 predicted cells, budget 1500: 11 signal nets over 100 ps at SS,
         0 endpoints under 10 ps of hold at FF
    PASS eco_change: 1185 cells added, 197 resized (1382 of 3000 allowed), 76 moved,
         largest move 1.188 um (hold70076), 0 removed, die and power grid unchanged
    PASS hold_area: 9056 hold buffers, 783.9 of 18643.1 um2 of cells (4.20%), limit 10%
    PASS slvt_share: 4109 of 125783 cells SLVT (3.3%) ... in ece.def                      (B0)
    Verdict: EQUIVALENT (exit 0)   (B0's final netlist against the RTL)

The predicted-ECO check times hold in the open timer and found no endpoint under 10 ps at FF, where
the layout program's one-corner sessions read +5.4 ps on the same layout and the sign-off command
+9.8 ps. The difference between the two timers on these paths is not explained.

Views
-----

``make views`` in the clone wrote every view of both revisions (exit 0): for each, the GDS, the
abstract LEF (269,791 bytes), the netlist, three SPEF files, six Liberty files and two SDC files.

Stopped run W4
--------------

W4 was the first whole sign-off of A0 from a clone, at commit e7ce986 on layout L19. While it ran,
a ``make picture`` call with another thread count changed the stage commands that the content
stamps hold, so the clone rebuilt A0 from the floorplan on. The rebuilt final DEF was the same
(sha256 10f8b62f...), but the GDS was missing for about three minutes, and the own checks that ran
then failed (``utilisation: no readable layout in LAYOUT``); they were run again and passed. W4
passed lock, design, size, structure, crossings, equiv, grid and lvs, and was stopped 25 minutes in,
because L19 misses setup at SS by 5.7 ps in one-corner sessions (record ``slot_release``) and L21
took its place.

Not run
-------

- ``signoff run --release`` for either configuration. It runs every check again (about 90 minutes
  each) and cannot pass while items are open, so it was left for a design without open items.
- ``make signoff`` in one call on a clone with ``build/`` empty. The layouts were rebuilt from
  scratch separately (above), and the sign-off runs read the same files.
