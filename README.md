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

This is release 1.1. The previous release, 1.0, is commit a7e4af4, and it still builds from that
commit. Release 1.1 changes the read rebuild path so that read return holds one net_rx beat per
cycle also with cancels and with two data nodes down: the rebuild buffer holds 64 beats for four
pages, and the closing packet's syndromes go straight to the solver where it can take the page
(`runs/read_return.rst`). The specification now defines the three read figures as sustained rates
(section Measured figures). In that window the RTL of release 1.0 reads 1.012 and 1.003 cycles a
beat (run RR4), and this release 1.000 and 1.000.

The release call R14 (`make signoff SIGNOFF_TOGETHER=1 SIGNOFF_FLAGS=--release` on a clean clone
of commit 1b6bde3 with an empty `build/`, and nothing else running) rebuilt both revisions from the
RTL and ended `SIGNOFF PASS ece` with 29 checks passed and `SIGNOFF PASS ece_b0` with 30, so **A0
and B0 are signed off** by a release call, with B0's 100 ps transitions and 10 ps hold uncertainty
applied by its constraints. A0 came out byte for byte as layout L27 and B0 as ECO run B12. The
project's own checks passed for both revisions in the same call (`runs/release_1_1.rst`, section
Release call R14). The call before, R13 on 6ea7c10, signed off A0 alone: the kernel ended B0's run
for lack of memory, with a mutant draw of ours running beside.

Commits after 1b6bde3 change records and documents, the CI target, and the way the bench starts
its tests: each test now runs in an initial block of its own, which cuts the bench's build by the
simulator from about 16 minutes to 2.3 and CI from 24 to 8. Every bench run prints the same lines
as before (run tbx), and the function checks (C15) and the gate-level runs of both revisions on
R14's netlists (gA15, gB15, 24 of 24 each) pass on it. RTL, constraints, flow, ECO and sign-off configuration are those of the
release call.

Since release call R12 (which found the RTL reader fault fixed in 227ed71, and whose
four audit checks timed out at the default hour) the configuration triples the sign-off's
time-outs, and the B0 ECO converges: its later rounds put their buffers and grown drivers into free
room, so that no other cell moves and only the mended nets are routed again (ECO run B12, commit
48fc102). On L27 it leaves no pin over 100 ps in five rounds and changes 220 cells.

A0 still ends with 44 nets over 100 ps, wires of about 80 um between the two encode channels over
two macros, where the router sends them round. Three changes to the A0 flow that tried to mend that
(layouts L28 to L30) were worse than L27 and were not kept.

B0's configuration now includes B0's own locked limits (100 ps on signal nets and 10 ps of hold
uncertainty) in place of A0's, because a level's configuration takes the limits of its own name.
R14's B0 verdict was given by the sign-off command against A0's 150 ps, with the 100 ps applied
only through B0's constraints.

| Target (specification) | Limit | A0 | B0 |
|---|---|---|---|
| Eviction throughput | at most 160 cycles a page | 160 (R14) | 160 (R14) |
| Read return, all ten splits back, sustained | at most 1.0 cycle a beat | 1.000 (R14) | 1.000 (R14) |
| Read return, cancels take effect, sustained | at most 1.0 cycle a beat | 1.000 (R14) | 1.000 (R14) |
| Read return, two data nodes down, sustained | at most 1.0 cycle a beat | 1.000 (R14) | 1.000 (R14) |
| Line and branch coverage, mutants caught | at least 90%, 85% | 100%, 100% (R14) | 100%, 100% (R14) |
| Setup WNS at SS, 28 ps uncertainty | at least 0 | +14.1 ps func, +476.6 ps shift (R14, L27) | +12.8 ps func, +475.3 ps shift (R14, B12) |
| Hold WNS at FF | at least 0, with 5 ps (A0) and 10 ps (B0) | +10.3 ps (R14, L27) | +4.8 ps (R14, B12) |
| Max transition on signal nets, worst at SS | 150 ps (A0), 100 ps (B0) | 141.2 ps (R14, L27) | 98.95 ps (R14, B12) |
| Netlist against the RTL, and equivalence | proved | proved (R14) | proved (R14) |
| LVS, structure, crossings, power grid, parasitics, corners, macros, power, gate-level runs | clean, pass | pass (R14); 135.3 mW at TT | pass (R14); 135.3 mW at TT |
| Static IR drop | at most 3% per rail | 2.41% VDD, 2.39% VSS (R14, estimate) | 2.41% VDD, 2.39% VSS (R14, estimate) |
| DRC, routing, clock slew and port skew, sdc, exceptions, goals | none, pass | pass (R14): clock slew 25.0 ps, port spread 20.8 ps | pass (R14): clock slew 25.0 ps, port spread 20.6 ps |
| Frozen against A0 | ports, logic, clock tree, pins, outline unchanged | | 0 changes (R14) |
| Die area | at most 62,718 um2 | 62,717 um2 (fixed outline) | 62,717 um2 |
| Utilisation, densest 20 um bin (own check) | at most 65%, 80% | 63.1%, 67.2% (R14, L27) | |
| Predicted B0 ECO (own check) | at most 1,500 cells | 31 (R14, L27) | |
| ECO cells added or resized, largest move (own check) | at most 3,000, 2 um | | 220, 1.134 um (R14, B12) |
| Hold buffers (own check) | under 10% of cell area | | 6.00% (R14, B12) |
| Cells | planned 89,000, ceiling 174,000 | 88,865 synthesized (S4), 137,520 routed (L27) | |

The figures name their runs: R14 is the release call on a clean clone of 1b6bde3, whose columns
come from its two reports (layout L27 and ECO run B12, which `make gds` and `make b0` give for this
commit byte for byte); the layout program's sessions (`make eco-timing`) read B12 at +10.8 ps
setup, +4.7 ps hold and 95.7 ps. The own checks come from `build/checks.log` of R14 (`make
checks-placed checks-final checks-b0`). The run table is `runs/index.rst`; `runs/signoff.csv`
holds the figures of W7 and WB8 (the whole runs with `--record` on the same layouts), which R14's
record checks held both revisions to (19 of 19 each, within 2%).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `ece` |
| `models/` | simulation models of the three SRAM macros and of the kit cells that the RTL instantiates, for our own runs |
| `tb/` | self-checking testbench and reference model |
| `protocol/` | Murphi models of the read protocol and the decode pipeline |
| `constraints/` | SDC by mode (`func`, `shift`), and B0's (`func_b0`, `shift_b0`) |
| `eco/` | the B0 ECO script and its timing record; B0 needs no RTL or test patch |
| `flow/` | floorplan, macros, pins, power grid, scan, placement, clock tree, routing, stream, view and picture scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and each level's locked limits from the specification |
| `doc/` | specification, interfaces, integration notes and design review |
| `runs/` | run table and records |
| `tools/` | how synthesis, layout, simulation and equivalence are run, with versions |
| `tests/cases/` | bad inputs that each own check must refuse |

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis,
the flow through global placement with scan stitching, the equivalence check of the placed netlist
against the RTL, the early sign-off of the placed design in both modes, and the floorplan and scan
check together with its failing case. The sign-off command's checks run beside the rest; on a clean
clone with an empty HOME the whole command took 8 minutes (run C15).

`make signoff` rebuilds A0 to GDS (`make gds`: synthesis, floorplan, placement, clock tree,
global and detailed route, fillers, stream), builds B0 from it (`make b0`, the ECO in `eco/b0.tcl`),
and runs the whole sign-off on `signoff/ece.toml` and then on `signoff/ece_b0.toml` (side by side
with `SIGNOFF_TOGETHER=1`, which needs about 46 GB of a 48 GB machine and nothing else running beside it: R14 peaked at 45.5 GB alone, and in R13 a mutant run beside both brought the machine to 47.5 GB and the kernel ended B0's run; `SIGNOFF_FLAGS=--record` writes the figures to
`runs/signoff.csv`), with the project's own checks beside them (`checks-placed`, `checks-final`, `checks-b0`, log in
`build/checks.log`). `make eco-timing` writes the ECO's before-and-after timing table, `make views`
the hand-off views of both revisions (listed in `doc/integration.rst`), `make views-readback` reads
those views back into a one-instance wrapper at SS and FF beside flat timing (an integration aid,
not a sign-off check), and `make model` runs the protocol models, outside CI; it needs Rumur.

The project needs the installed `signoff` command, which is its sign-off, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. The programs that run each step, and their versions, are
listed in `tools/README.rst`. Every build result goes under `build/`.
