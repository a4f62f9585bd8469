# Wiarton-ECE

Wiarton-ECE is the Reed-Solomon erasure-coding engine of a far-memory NIC. On eviction it cuts a 4 KB
host page into eight 512-byte data splits, adds two parity splits of a systematic RS(10,8) code over
GF(2^8) and sends the ten split packets to ten nodes named by a placement table. On a read it collects
the returning splits in any order, passes the data splits to the host, closes the page at the eighth
arrival and rebuilds up to two missing data splits. The block is one flat level, `ece`, in ASAP7 at
1.06 GHz (SS, 0.63 V, 100 C), with 13 SRAM macros and about 89,000 cells at 32 GF byte lanes.

![Placement of layout L27 by unit](doc/layout.png)

The picture shows layout L27, the A0 layout of commit 227ed71 and of this commit, with every standard cell coloured by
its unit: host_port blue, net_port orange, enc_acc green, dec_acc red, solver purple, its rebuild
buffer pink, slot_tracker cyan and ring_if olive. The four decode slices stand along the south edge,
each a bank 0 and a bank 1 macro around a channel of dec_acc and solver logic, and the encode macros
hang from the north edge. The 64-beat rebuild buffer fills the band between them and the area east
of the last slice. The dashed boxes are the port register bands, pin ticks outside the die carry the
colour of their group, and the grey lines are the M6 and M7 straps. Only flops, clock gates and tie
cells keep their unit in the flat netlist, so other cells take the unit of most of their neighbours.
The routed view is in [doc/layout_routed.png](doc/layout_routed.png); both are drawn by
`make picture` and copied into `doc/` by hand.

## Status

This is release 1.1.1, commit 21b3405. The previous release, 1.1, is commit 1b6bde3, and release 1.0
is commit a7e4af4; each still builds from its commit. Release 1.1.1 changes no RTL, constraint,
flow or layout: B0's sign-off configuration now includes B0's own locked limits (100 ps on signal
nets and 10 ps of hold uncertainty) in place of A0's, because a level's configuration takes the
limits of its own name. R14's B0 verdict had been given by the sign-off command against A0's 150 ps,
with the 100 ps applied only through B0's constraints.

The release call R15 (`make signoff SIGNOFF_LEVELS=ece_b0 SIGNOFF_FLAGS=--release` on a clean clone
of 21b3405 with an empty `build/`) rebuilt A0 from the RTL and B0 by its ECO, byte for byte as in
R14, and ended `SIGNOFF PASS ece_b0` with 30 checks passed under B0's own limits, so **A0 and B0 are
signed off**: B0 by R15, and A0 by release 1.1's call R14 (`SIGNOFF PASS ece`, 29 passed), whose
final DEF and GDS R15 reproduced (`runs/release_1_1_1.rst`). The project's own checks passed in R15.
Run xb0 shows that B0's limits bind: A0's layout under B0's configuration fails the electrical check
on 36 pins over 100 ps at SS (worst 141.2 ps).

Release 1.1 changed the read rebuild path so that read return holds one net_rx beat per cycle also
with cancels and with two data nodes down (`runs/read_return.rst`), and defined the three read
figures as sustained rates (specification, section Measured figures).

A0 still ends with 44 nets over 100 ps, wires of about 80 um between the two encode channels over
two macros, where the router sends them round. They are within A0's 150 ps, and the B0 ECO repairs
them in five rounds with 220 cells (ECO run B12, commit 48fc102). Three changes to the A0 flow that
tried to mend that (layouts L28 to L30) were worse than L27 and were not kept.

A0 and B0 take a net_rx beat twice when the network holds it valid across the end of a core reset:
the response buffer takes it in the cycle after the reset ends, while net_rx_ready is still low at
the pins, and again when ready rises (*Wiarton-ECE interfaces*, section Resets at the ports). A
network that resets with the block has nothing to send then. B1 fixes it.

**Revision B1** (read statistics, RD_SPLITS_FAILED and RD_PAGES_FAILED) is built but not signed off
and not released. Its RTL, bench and model changes are `eco/b1.patch`, and `eco/b1.tcl` adds them to
B0's routed database. The patched copy passes the bench, coverage and mutants (fb1), and the count's
wrap is proved (pf1). The whole sign-off of ECO run E6 (run WE6) failed on the slews of scan enable
nets that E6 had loaded and on 19 hold ends at FF in shift mode (worst -3.1 ps). ECO run E7 (commit
e01e86d, which `make b1` gives for this commit) mends both in the script: it changes 1,283 cells
with no move over 0.756 um, its final netlist is proved equal to the patched RTL, B1's own checks
pass, and the sign-off's slack, electrical, frozen, clocks, equiv, rtl, structure and crossings
checks pass on it (runs qb7, qb7c: setup +13.9 ps, hold +2.3 ps, worst transition 98.97 ps, clock-pin
slew 28.1 ps). E7 has had no
whole sign-off yet (`runs/eco_b1.rst`).

No sign-off item of A0 or B0 is pending: `signoff/pending` is gone with its one row. Still open:

- B1's whole sign-off and its release call (rebuilding A0, B0 and B1 from a clean clone with
  `--release`), and so release 1.2,
- A0's 44 nets over 100 ps, which only B0's and B1's limits forbid and the B0 ECO repairs.

![B1's changed cells over B0's layout](doc/layout_b1_changes.png)

The picture shows ECO run E7 over B0's layout: logic and registers of the change in red, scan
inverters purple, hold buffers green and repair buffers blue. The counts sit beside their events at
net_port (east) and host_port (west), the read word at ring_if (north-west), and the repair buffers
carry the counts across the core.

| Target (specification) | Limit | A0 | B0 | B1 (not signed off) |
|---|---|---|---|---|
| Eviction throughput | at most 160 cycles a page | 160 (R14) | 160 (R15) | 160 (fb1, patched RTL) |
| Read return, all ten splits back, sustained | at most 1.0 cycle a beat | 1.000 (R14) | 1.000 (R15) | 1.000 (fb1) |
| Read return, cancels take effect, sustained | at most 1.0 cycle a beat | 1.000 (R14) | 1.000 (R15) | 1.000 (fb1) |
| Read return, two data nodes down, sustained | at most 1.0 cycle a beat | 1.000 (R14) | 1.000 (R15) | 1.000 (fb1) |
| Line and branch coverage, mutants caught | at least 90%, 85% | 100%, 100% (R14) | 100%, 100% (R15) | 100%, 100% (fb1) |
| Setup WNS at SS, 28 ps uncertainty | at least 0 | +14.1 ps func, +476.6 ps shift (R14, L27) | +12.8 ps func, +475.3 ps shift (R15, B12) | +13.9 ps func, +476.2 ps shift (qb7, E7) |
| Hold WNS at FF | at least 0, with 5 ps (A0) and 10 ps (B0, B1) | +10.3 ps (R14, L27) | +4.8 ps (R15, B12) | +4.8 ps func, +2.3 ps shift (qb7, E7) |
| Max transition on signal nets, worst at SS | 150 ps (A0), 100 ps (B0, B1) | 141.2 ps (R14, L27) | 98.95 ps (R15, B12) | 98.97 ps (qb7, E7) |
| Netlist against the RTL, and equivalence | proved | proved (R14) | proved (R15) | proved against the patched RTL (E7, `make equivalence-b1`) |
| LVS, structure, crossings, power grid, parasitics, corners, macros, power, gate-level runs | clean, pass | pass (R14); 135.3 mW at TT | pass (R15); 135.3 mW at TT | pass on E6 (WE6), 135.3 mW at TT; structure, crossings pass on E7 (qb7c) |
| Static IR drop | at most 3% per rail | 2.41% VDD, 2.39% VSS (R14, estimate) | 2.41% VDD, 2.39% VSS (R15, estimate) | 2.41% VDD, 2.39% VSS on E6 (WE6, estimate); not run on E7 |
| DRC, routing, clock slew and port skew, sdc, exceptions, goals | none, pass | pass (R14): clock slew 25.0 ps, port spread 20.8 ps | pass (R15): clock slew 25.0 ps, port spread 20.6 ps | clocks pass on E7 (qb7c): clock slew 28.1 ps, port spread 20.4 ps; DRC, routing, sdc, exceptions pass on E6 (WE6) |
| Frozen against the start | ports, pins, outline (and for B0 logic and clock tree) unchanged | | 0 changes (R15) | pass, 115 new clock sinks listed (qb7, E7) |
| Die area | at most 62,718 um2 | 62,717 um2 (fixed outline) | 62,717 um2 | 62,717 um2 |
| Utilisation, densest 20 um bin (own check) | at most 65%, 80% | 63.1%, 67.2% (R14, L27) | | |
| Predicted B0 ECO (own check) | at most 1,500 cells | 31 (R14, L27) | | |
| ECO cells changed, largest move (own check) | B0: 3,000 added or resized; B1: 1,500 added, resized or removed; 2 um | | 220, 1.134 um (R15, B12) | 1,283, 0.756 um (E7) |
| Hold buffers (own check) | under 10% of cell area | | 6.00% (R15, B12) | 6.01% (E7) |
| SLVT cells (own check) | at most 25% | 5.2% (R14) | 5.2% (R15) | 5.3% (E7) |
| Cells | planned 89,000, ceiling 174,000 | 88,865 synthesized (S4), 137,520 routed (L27) | 137,660 placed (R15) | 90,427 synthesized, 138,712 placed (E7) |

The figures name their runs. R14 is release 1.1's call on a clean clone of 1b6bde3 and R15 release
1.1.1's on a clean clone of 21b3405; both rebuilt layout L27 and ECO run B12, which `make gds` and
`make b0` give for this commit byte for byte. The own checks come from `build/checks.log` of each
call (`make checks-placed checks-final checks-b0`). B1's figures come from ECO run E7, which
`make b1 checks-b1` wrote at commit e01e86d, and from the sign-off groups run on it (qb7: slack,
electrical and frozen) or on E6 (WE6), recorded in `runs/eco_b1.rst`. The run table is `runs/index.rst`;
`runs/signoff.csv` holds the figures of W7 and WB8 (the whole runs with `--record` on the same
layouts), which R14's and R15's record checks held A0 and B0 to (19 of 19, within 2%).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `ece` (A0 and B0; B1 is this RTL with `eco/b1.patch`) |
| `models/` | simulation models of the three SRAM macros and of the kit cells that the RTL instantiates, for our own runs |
| `tb/` | self-checking testbench and reference model |
| `protocol/` | Murphi models of the read protocol and the decode pipeline |
| `constraints/` | SDC by mode (`func`, `shift`), and B0's (`func_b0`, `shift_b0`), which B1 also uses |
| `eco/` | the B0 ECO script and its timing record, and B1's patch, change list generator, read selection module and ECO script |
| `flow/` | floorplan, macros, pins, power grid, scan, placement, clock tree, routing, stream, view and picture scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration of each level (`ece`, `ece_b0`, `ece_b1`) and its locked limits from the specification |
| `doc/` | specification, interfaces, integration notes and design review |
| `runs/` | run table and records |
| `tools/` | how synthesis, layout, simulation and equivalence are run, with versions |
| `tests/cases/` | bad inputs that each own check must refuse |
| `tests/event_count/` | the proof of B1's count (step and wrap) |

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis,
the flow through global placement with scan stitching, the equivalence check of the placed netlist
against the RTL, the early sign-off of the placed design in both modes, and the floorplan and scan
check together with its failing case. The sign-off command's checks run beside the rest, with the
lock, design and bench checks of B1's patched copy (`make function-b1`). On a clean clone with an
empty HOME the whole command took 10 minutes (run C18, beside two sign-off runs).

`make signoff` rebuilds A0 to GDS (`make gds`: synthesis, floorplan, placement, clock tree,
global and detailed route, fillers, stream), builds B0 from it (`make b0`, the ECO in `eco/b0.tcl`)
and B1 from B0 (`make b1`: the patched copy, its synthesis, the change list and the ECO in
`eco/b1.tcl`), and runs the whole sign-off on `signoff/ece.toml`, `signoff/ece_b0.toml` and
`signoff/ece_b1.toml` in turn (`SIGNOFF_LEVELS` chooses among them; A0 and B0 side by side
with `SIGNOFF_TOGETHER=1`, which needs about 46 GB of a 48 GB machine and nothing else running beside it: R14 peaked at 45.5 GB alone, and in R13 a mutant run beside both brought the machine to 47.5 GB and the kernel ended B0's run; `SIGNOFF_FLAGS=--record` writes the figures to
`runs/signoff.csv`), with the project's own checks beside them (`checks-placed`, `checks-final`, `checks-b0`,
`checks-b1`, log in `build/checks.log`). `make eco-timing` writes the ECO's before-and-after timing table, `make views`
the hand-off views of every revision (listed in `doc/integration.rst`), `make picture-b1` the
picture of B1's changes, `make views-readback` reads
those views back into a one-instance wrapper at SS and FF beside flat timing (an integration aid,
not a sign-off check), `make proof-b1` proves the wrap of B1's counts (it needs SymbiYosys), and `make model` runs the
protocol models, outside CI; it needs Rumur.

The project needs the installed `signoff` command, which is its sign-off, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. The programs that run each step, and their versions, are
listed in `tools/README.rst`. Every build result goes under `build/`.
