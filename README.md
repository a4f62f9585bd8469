# Wiarton-ECE

Wiarton-ECE is the Reed-Solomon erasure-coding engine of a far-memory NIC. On eviction it cuts a 4 KB
host page into eight 512-byte data splits, adds two parity splits of a systematic RS(10,8) code over
GF(2^8) and sends the ten split packets to ten nodes named by a placement table. On a read it collects
the returning splits in any order, passes the data splits to the host, closes the page at the eighth
arrival and rebuilds up to two missing data splits. The block is one flat level, `ece`, in ASAP7 at
1.06 GHz (SS, 0.63 V, 100 C), with 13 SRAM macros and about 89,000 cells at 32 GF byte lanes.

![Placement of layout L31 by unit](doc/layout.png)

The picture shows layout L31, the A0 layout of this commit, with every standard cell coloured by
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

This is release 1.2, commit 7d112e0. The previous release, 1.1.1, is commit 21b3405, and releases 1.1
and 1.0 are commits 1b6bde3 and a7e4af4; each still builds from its commit. Release 1.2 changes the
RTL, the constraints and the A0 flow, so A0 and B0 are laid out again (layout L31 and ECO run B13):

- A response's first beat is judged against its slot as the slot was when net_rx took it. Before,
  a stray or duplicate that waited in the block while host_rd held back pass-through beats was
  judged when the slot tracker took it, so a read that took the slot meanwhile received the stray's
  beats as its own data and completed without error. The tracker now takes no request while such a
  first beat waits (*Wiarton-ECE interfaces*, section Stray responses and packet length). The bench
  has a case for a stray and one for a duplicate, and both fail on release 1.1.1's RTL (run st1).
- The typical-only macros' setup and hold checks carry the 10% derate that the timing budgets
  count (55 ps each), in both modes and so in B0.
- B0's checks shift its final netlist through every chain, with the failing case.
- The cell count in the limits is the planned 89,000, and sign-off passes synthesis up to 1.5 times
  that, 133,500 cells.

**A0 and B0 are signed off.** The release call R16 (`make signoff SIGNOFF_TOGETHER=1
SIGNOFF_FLAGS=--release` on a clean clone of 7d112e0 with an empty `build/`) rebuilt both layouts,
and A0's run ended `SIGNOFF PASS ece` with 29 checks passed, release true and the record check 19
of 19. The project's own checks passed in the same call.
B0's run in the same call went beside A0's and was ended by the kernel for lack of memory, after 20 of its checks had passed (the machine had reached 46.4 GB of 47). Run R16b then ran B0's whole sign-off alone with `--release` on the same clone and build, and it ended `SIGNOFF PASS ece_b0` with 30 checks passed. The runs and excerpts are in `runs/release_1_2.rst`.

A0 and B0 still take a net_rx beat twice when the network holds it valid across the end of a core
reset: the response buffer takes it in the cycle after the reset ends, while net_rx_ready is still
low at the pins, and again when ready rises (*Wiarton-ECE interfaces*, section Resets at the ports).
A network that resets with the block has nothing to send then.

Revision B1 (read statistics, RD_SPLITS_FAILED and RD_PAGES_FAILED) was built as an ECO on the B0
of commit 7796628 and is neither signed off nor released. Its patch predates the change to stray
handling, and it has not been built on B13. Its scripts run only from that commit (`runs/eco_b1.rst`).

The hand-off views of L31 and B13 were written and read back beside flat timing (run vr5, within
3.2 ps), as an integration aid and not a sign-off check.

No sign-off item is pending. Still open:

- one branch of `slot_tracker` that the bench no longer reaches (coverage 99.82% of lines and
  99.80% of branches, against 100% in release 1.1.1): a rebuild offer from the engine that finds
  the offer register taken,
- the bench's stray cases depend on the block's queue depth (`runs/release_1_2.rst`),
- B1, as above.

| Target (specification) | Limit | A0 | B0 |
|---|---|---|---|
| Eviction throughput | at most 160 cycles a page | 160 (R16) | 160 (R16b) |
| Read return, all ten splits back, sustained | at most 1.0 cycle a beat | 1.000 (R16) | 1.000 (R16b) |
| Read return, cancels take effect, sustained | at most 1.0 cycle a beat | 1.000 (R16) | 1.000 (R16b) |
| Read return, two data nodes down, sustained | at most 1.0 cycle a beat | 1.000 (R16) | 1.000 (R16b) |
| Line and branch coverage, mutants caught | at least 90%, 85% | 99.82%, 99.80%; 100% (R16) | 99.82%, 99.80%; 100% (R16b) |
| Setup WNS at SS, 28 ps uncertainty | at least 0 | +8.8 ps func, +470.6 ps shift (R16, L31) | +8.6 ps func, +470.2 ps shift (R16b, B13) |
| Hold WNS at FF | at least 0, with 5 ps (A0) and 10 ps (B0) | +11.1 ps (R16, L31) | +6.1 ps (R16b, B13) |
| Macro setup and hold checks | 55 ps each (50 ps typical + 10%) | derated in both modes; worst macro input +22.4 ps hold, +102.9 ps setup (mc31, layout program) | derated in both modes (B0 reads A0's constraints); met in R16b |
| Max transition on signal nets, worst at SS | 150 ps (A0), 100 ps (B0) | 143.5 ps (R16, L31) | 98.39 ps (R16b, B13) |
| Netlist against the RTL, and equivalence | proved | proved (R16) | proved (R16b; eqcheck in R16's own checks) |
| LVS, structure, crossings, power grid, parasitics, corners, macros, power, gate-level runs | clean, pass | pass (R16); 135.5 mW at TT | pass (R16b); 135.5 mW at TT |
| Static IR drop | at most 3% per rail | 2.16% VDD, 2.06% VSS (R16, estimate) | 2.16% VDD, 2.06% VSS (R16b, estimate) |
| DRC, routing, clock slew and port skew, sdc, exceptions, goals | none, pass | pass (R16): clock slew 25.7 ps, port spread 28.7 ps | pass (R16b): clock slew 25.7 ps, port spread 28.8 ps |
| Frozen against A0 | ports, pins, outline, logic and clock tree unchanged (B0) |  | pass (R16b) |
| Die area | at most 62,718 um2 | 62,717 um2 (fixed outline) | 62,717 um2 |
| Utilisation, densest 20 um bin (own check) | at most 65%, 80% | 63.2%, 66.5% (R16, L31) |  |
| Predicted B0 ECO (own check) | at most 1,500 cells | 18 (R16, L31) |  |
| ECO cells changed, largest move (own check) | 3,000 added or resized; 2 um |  | 162, 0.108 um (R16, B13) |
| Hold buffers (own check) | under 10% of cell area |  | 5.78% (R16, B13) |
| SLVT cells (own check) | at most 25% | 5.0% (R16) | 5.0% (R16) |
| Scan shift through every chain (own check) | 16 chains | pass, 32,124 flops (R16) | pass, 32,124 flops (R16) |
| Cells | planned 89,000; sign-off passes synthesis up to 133,500 | 89,040 synthesized, 138,067 placed (R16) | 89,040 synthesized, 138,143 placed (R16b) |

The figures name their runs. R16 is release 1.2's call on a clean clone of 7d112e0. It rebuilt layout L31 and ECO run B13, which `make gds` and `make b0` give for this commit byte for byte, and signed off A0. Its B0 run was ended by the kernel for lack of memory, and R16b then ran B0's whole sign-off alone with `--release` on the same clone and build. The own checks come from `build/checks.log` of R16 (`make checks-placed checks-final checks-b0`), and mc31 is a timing run of the layout program on L31 (`runs/release_1_2.rst`). The run table is `runs/index.rst`. `runs/signoff.csv` holds the figures of W7 and WB8, the whole runs with `--record` on release 1.1's layouts, and R16 and R16b held A0 and B0 to them (record 19 of 19 each, within 2%).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `ece` (A0 and B0) |
| `models/` | simulation models of the three SRAM macros and of the kit cells that the RTL instantiates, for our own runs |
| `tb/` | self-checking testbench and reference model |
| `protocol/` | Murphi models of the read protocol and the decode pipeline |
| `constraints/` | SDC by mode (`func`, `shift`), and B0's (`func_b0`, `shift_b0`) |
| `eco/` | the B0 ECO script and its timing record; B1's patch, change list generator, read selection module and ECO script, which run from commit 7796628 only |
| `flow/` | floorplan, macros, pins, power grid, scan, placement, clock tree, routing, stream, view and picture scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration of each level (`ece`, `ece_b0`, and `ece_b1`, which commit 7796628 uses) and its locked limits from the specification |
| `doc/` | specification, interfaces, integration notes and design review |
| `runs/` | run table and records |
| `tools/` | how synthesis, layout, simulation and equivalence are run, with versions |
| `tests/cases/` | bad inputs that each own check must refuse |
| `tests/event_count/` | the proof of B1's count (step and wrap), run from commit 7796628 |

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis,
the flow through global placement with scan stitching, the equivalence check of the placed netlist
against the RTL, the early sign-off of the placed design in both modes, and the floorplan and scan
check together with its failing case. The sign-off command's checks run beside the rest. On a clean
clone with an empty HOME the whole command took 8 minutes 25 seconds (run C19).

`make signoff` rebuilds A0 to GDS (`make gds`: synthesis, floorplan, placement, clock tree,
global and detailed route, fillers, stream), builds B0 from it (`make b0`, the ECO in `eco/b0.tcl`),
and runs the whole sign-off on `signoff/ece.toml` and `signoff/ece_b0.toml` in turn
(`SIGNOFF_LEVELS` chooses among them; side by side with `SIGNOFF_TOGETHER=1`, which needs about
46 GB of a 48 GB machine and nothing else running beside it: R14 peaked at 45.5 GB alone, in R13
a mutant run beside both brought the machine to 47.5 GB and the kernel ended B0's run, and in R16 it
ended B0's run with nothing else beside them;
`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`), with the project's own checks
beside them (`checks-placed`, `checks-final`, `checks-b0`, log in `build/checks.log`).
`make eco-timing` writes the ECO's before-and-after timing table, `make views` the hand-off views of
both revisions (listed in `doc/integration.rst`), `make views-readback` reads those views back into
a one-instance wrapper at SS and FF beside flat timing (an integration aid, not a sign-off check),
and `make model` runs the protocol models, outside CI; it needs Rumur.

Revision B1 (read statistics) was built as a functional ECO on the B0 of commit 7796628 and is not
signed off or released. Its scripts stay in `eco/`, `tests/event_count/` and `signoff/`, and run only
from that commit (`make b1`, `make checks-b1`, `make function-b1`, `make proof-b1`); they are outside
this commit's build and CI.

The project needs the installed `signoff` command, which is its sign-off, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. The programs that run each step, and their versions, are
listed in `tools/README.rst`. Every build result goes under `build/`.
