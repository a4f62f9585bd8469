Sign-off of A0 and B0 for release 1.0
=====================================

Runs W6 (A0, ``signoff/ece.toml``) and WB6 (B0, ``signoff/ece_b0.toml``) are the whole sign-off of
both revisions on layout L22 and ECO run B5, with ``--record``. Both end SIGNOFF OPEN: every check
passes but the two read-return goals, which stay in ``signoff/pending``. The design is therefore not
signed off. Runs R1 and RB1 are ``signoff run --release`` for both, from one ``make signoff`` on a
clean clone with an empty ``build/``; they fail only on the same two goals. Runs W5 and WB4, further down, are the earlier whole runs on L21 and B4.

W6 and WB6
----------

- ``make signoff SIGNOFF_TOGETHER=1 SIGNOFF_FLAGS=--record`` in a clone of 79c3afb. Its
  ``build/`` held a copy of the build in which L22 and B5 were made, from the inputs of 17e97b4,
  which 79c3afb leaves unchanged (it removes four pending rows and changes the Makefile's sign-off
  rule). The content stamps kept every stage; the GDS streams of A0 and B0 and the ECO ran again,
  because the stream rule then went by file dates (fixed in 41313d8), and the ECO wrote the same DEF
  (sha256 2e9e7880...).
- B0's whole run went beside A0's, and the own checks beside both. The call took 93 minutes, and
  the machine's memory in use peaked near 43 GB of 48, as in W5 and WB4.

Summary lines of W6 (WB6 has the same lines, with ``frozen 6 of 6`` passing, 28 passed)::

    PASS  lock, design, size, structure, equiv, crossings, placement, grid, coverage, bench,
          lvs, rtl, power, electrical, parasitics, slack, corners, macros, ir, gatesim, drc,
          exceptions, clocks, constrained, sdc, routing, mutants
    OPEN  goals        3 of 5 items passed
            fail bench_read_cycles_per_beat_cancel: 1.053 (at most 1) [open: ...]
            fail bench_read_cycles_per_beat_two_down: 1.069 (at most 1) [open: ...]
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ece (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
          rebuilt, levels, faults, record
    SIGNOFF OPEN ece_b0 (not signed off): 28 passed; open: goals; not applicable: antenna,
          rebuilt, levels, faults, record

The summary is shortened to the group names above; each line of the logs
(``build/signoff/full.log``, ``build/signoff/full_b0.log`` in the clone) gives the group's item
count and time.

========================================  ====================  ====================
figure                                    A0 (W6)               B0 (WB6)
========================================  ====================  ====================
setup WNS at SS, func / shift (ps)        +13.8 / +492.4        +13.3 / +492.8
setup WNS at TT / FF, func (ps)           +96.9 / +140.8        +96.9 / +140.6
hold WNS at SS / TT / FF (ps)             +30.9 / +20.4 / +12.2  +26.1 / +15.4 / +8.3
worst transition at SS (ps), limit        116.7, 150            92.8, 100
port skew, func at SS (ps), limit 47.15   14.1 (2,212 regs)     14.2
clock skew (ps), clock-pin slew at TT     37.9, 27.4            38.0, 27.4
static IR drop, VDD / VSS                 1.86% / 1.82%         1.87% / 1.83%
power on the workload (mW)                135.9                 136.0
DRC beyond stock, router violations       0, 0                  0, 0
utilisation of the core                   60.2%                 60.3%
placed cells                              122,371               123,474
frozen: ports, logic, tree, pins, outline n/a                   0 changes each
coverage, mutants                         100%, 100%            100%, 100%
========================================  ====================  ====================

Setup and hold are the sign-off command's, with 28 ps of setup uncertainty, 5 ps (A0) and 10 ps
(B0) of hold uncertainty, 5% OCV and 10% on the typical-only macros; figures that touch the macros
are estimates. Power is at TT on the workload run.

Own checks of W6 and WB6
~~~~~~~~~~~~~~~~~~~~~~~~

From ``build/checks.log`` of the clone, on L22 and B5, each with its bad case failing as it must::

    PASS scan_shift: 16 chains, 23087 flops (203 to 1526 a chain)
    PASS reset_x: 0 of 26 outputs unknown in 348 samples over 300 ns after a 50 ns reset   (RTL, netlist)
    PASS slvt_share: 3904 of 122371 cells SLVT (3.2%) ... in ece.def                      (A0)
    PASS utilisation: 58.3% of the core ...; densest 20 um bin 63.7% at (122, 62) um
    PASS eco_size: 20 predicted cells, budget 1500: 20 signal nets over 100 ps at SS,
         0 endpoints under 10 ps of hold at FF
    PASS eco_change: 1103 cells added, 454 resized (1557 of 3000 allowed), 342 moved,
         largest move 1.296 um (hold62931), 0 removed, die and power grid unchanged
    PASS hold_area: 7859 hold buffers, 681.2 of 18589.9 um2 of cells (3.66%), limit 10%
    PASS slvt_share: 3942 of 123474 cells SLVT (3.2%) ... in ece.def                      (B0)
    equivalence: B0's final netlist proved equal to the RTL (equivalence checker, exit 0)

The ECO script counts 265 moved cells and the eco_change check 342: the check counts every A0 cell
whose place changed, resized ones included, while the script lists a resized cell only as resized.

Views
~~~~~

``make -j2 views`` in the same clone after the runs wrote every view of both revisions in 2.1
minutes (exit 0).

Release runs R1 and RB1
-----------------------

``make signoff SIGNOFF_TOGETHER=1 SIGNOFF_FLAGS=--release`` in a fresh clone of a6af921 with
``build/`` empty: one call that rebuilt A0 and B0 from the RTL, ran ``signoff run --release`` on
``signoff/ece.toml`` (R1) and beside it on ``signoff/ece_b0.toml`` (RB1), and the own checks. It
took 98 minutes and ended with exit 1, because both runs fail their release bar on the two open
goals:

::

    R1   PASS  every group that W6 passed (27), and record (19 of 19 items, against W6)
         FAIL  goals        3 of 5 items passed
                 fail bench_read_cycles_per_beat_cancel: 1.053 (at most 1) [open: ...]
                 fail bench_read_cycles_per_beat_two_down: 1.069 (at most 1) [open: ...]
         SIGNOFF FAIL ece (not signed off): 28 passed; failed: goals; not applicable: frozen,
               antenna, rebuilt, levels, faults
    RB1  SIGNOFF FAIL ece_b0 (not signed off): 29 passed; failed: goals; not applicable: antenna,
               rebuilt, levels, faults

Under ``--release`` a pending row no longer turns a failing item into an open one, so the goals
count as failed; nothing else failed, and no check was left unrun (``not_run`` is empty in both
reports). The record check found every figure within 2% of W6's and WB6's. The own checks in
``build/checks.log`` gave the same lines as in W6's clone, B0's equivalence proved again.

The rebuild from the RTL reached A0's GDS 6.7 minutes after the call began and B0's 2 minutes
later. It wrote the same files as the build of W6 and WB6, compared by sha256: A0's final DEF
(f9ebc95f...) and netlist (897bb25c...), B0's final DEF (2e9e7880...) and netlist (4a821674...),
and the GDS of both (80dca359... and 80d093c7..., against streams of W6's layouts with the stream
script of 41313d8).

W5 and WB4 (layout L21, ECO run B4)
-----------------------------------

How the runs were made
~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~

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
    equivalence: B0's final netlist proved equal to the RTL (equivalence checker, exit 0)

The predicted-ECO check times hold in the open timer and found no endpoint under 10 ps at FF, where
the layout program's one-corner sessions read +5.4 ps on the same layout and the sign-off command
+9.8 ps. The difference between the two timers on these paths is not explained.

Views
~~~~~

``make views`` in the clone wrote every view of both revisions (exit 0): for each, the GDS, the
abstract LEF (269,791 bytes), the netlist, three SPEF files, six Liberty files and two SDC files.

Stopped run W4
~~~~~~~~~~~~~~

W4 was the first whole sign-off of A0 from a clone, at commit e7ce986 on layout L19. While it ran,
a ``make picture`` call with another thread count changed the stage commands that the content
stamps hold, so the clone rebuilt A0 from the floorplan on. The rebuilt final DEF was the same
(sha256 10f8b62f...), but the GDS was missing for about three minutes, and the own checks that ran
then failed (``utilisation: no readable layout in LAYOUT``); they were run again and passed. W4
passed lock, design, size, structure, crossings, equiv, grid and lvs, and was stopped 25 minutes in,
because L19 misses setup at SS by 5.7 ps in one-corner sessions (record ``slot_release``) and L21
took its place.

Not run
~~~~~~~

At the time of W5 and WB4, neither ``signoff run --release`` nor ``make signoff`` in one call on a
clone with ``build/`` empty had been run; both were run for release 1.0 (R1 and RB1, above).
