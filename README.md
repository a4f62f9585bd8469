# Wiarton-ECE

Wiarton-ECE is the Reed-Solomon erasure-coding engine of a far-memory NIC. On eviction it cuts a 4 KB
host page into eight 512-byte data splits, adds two parity splits of a systematic RS(10,8) code over
GF(2^8) and sends the ten split packets to ten nodes named by a placement table. On a read it collects
the returning splits in any order, passes the data splits to the host, closes the page at the eighth
arrival and rebuilds up to two missing data splits. The block is one flat level, `ece`, in ASAP7 at
1.06 GHz (SS, 0.63 V, 100 C), with 13 SRAM macros and about 87,000 cells at 32 GF byte lanes.

![Placement of layout L22 by unit](doc/layout.png)

The picture shows layout L22, the A0 layout of commit 17e97b4 (the inputs of run W6), with every
standard cell coloured by its unit: host_port blue, net_port orange, enc_acc green, dec_acc red,
solver purple, its rebuild buffer pink, slot_tracker cyan and ring_if olive. The four decode slices
stand along the south edge, each a bank 0 and a bank 1 macro around a channel of dec_acc and solver
logic, and the encode macros hang from the north edge. The dashed boxes are the port register
bands, pin ticks outside the die carry the colour of their group, and the grey lines are the M6 and
M7 straps. Only flops, clock gates and tie cells keep their unit in the flat netlist, so other cells
take the unit of most of their neighbours. The routed view is in
[doc/layout_routed.png](doc/layout_routed.png); both are drawn by `make picture` and copied into
`doc/` by hand.

## Status

The design is **not signed off**. The whole sign-off runs of this release, W6 for A0 and WB6 for
B0, end **SIGNOFF OPEN**: every check of the sign-off command passes except the two read-return
goals, which the specification adds beyond the locked limits and which stay in `signoff/pending`
after three attempts (`runs/read_return.rst`):

- read return with effective cancels: 1.053 cycles a beat, against 1.0;
- read return with two data nodes down: 1.069 cycles a beat, against 1.0.

Setup, hold, transition, port skew, port buffers, clock slew, IR drop, DRC, LVS, equivalence, the
RTL comparison, the bench, coverage and mutants, and for B0 the frozen items, pass, and so does every
own check. The port skew and port buffer items that failed in W5 and WB4 were closed in the flow by
layout L22 (`runs/port_closure.rst`). `signoff run --release` cannot pass while the two goals are
open: one `make signoff SIGNOFF_TOGETHER=1 SIGNOFF_FLAGS=--release` on a clean clone of a6af921
with `build/` empty (runs R1 and RB1) rebuilt both revisions byte for byte as in W6 and WB6 and
failed only on those two goals (`runs/release_pass.rst`).

| Target (specification) | Limit | A0 (W6) | B0 (WB6) |
|---|---|---|---|
| Eviction throughput | at most 160 cycles a page | 160 | 160 |
| Read return, all ten splits back | at most 1.0 cycle a beat | 1.000 | 1.000 |
| Read return, cancels take effect | at most 1.0 cycle a beat | 1.053 (pending) | 1.053 (pending) |
| Read return, two data nodes down | at most 1.0 cycle a beat | 1.069 (pending) | 1.069 (pending) |
| Line and branch coverage, mutants caught | at least 90%, 85% | 100%, 100% | 100%, 100% |
| Setup WNS at SS, 28 ps uncertainty | at least 0 | +13.8 ps func, +492.4 ps shift | +13.3 ps func, +492.8 ps shift |
| Hold WNS at FF | at least 0, with 5 ps (A0) and 10 ps (B0) | +12.2 ps | +8.3 ps |
| Max transition on signal nets, worst at SS | 150 ps (A0), 100 ps (B0) | 116.7 ps | 92.8 ps |
| Port buffers on every switching port | all | all | all |
| Port registers about the mean clock arrival, func at SS | within 47.15 ps | 14.1 ps | 14.2 ps |
| Clock-pin slew at TT | 60 ps | 27.4 ps | 27.4 ps |
| Static IR drop | at most 3% per rail | 1.86% VDD, 1.82% VSS | 1.87% VDD, 1.83% VSS |
| DRC beyond a stock block, LVS, router | none, clean, none | 0, passed, 0 | 0, passed, 0 |
| Equivalence with the RTL | proved | proved | proved, and by the own step |
| Die area | at most 62,718 um2 | 62,717 um2 | 62,717 um2 |
| SLVT share (own check) | at most 25% of cells | 3.2% | 3.2% |
| Utilisation, densest 20 um bin (own check) | at most 65%, 80% | 58.3%, 63.7% | |
| Predicted B0 ECO (own check) | at most 1,500 cells | 20 | |
| ECO cells added or resized, largest move (own check) | at most 3,000, 2 um | | 1,557, 1.296 um |
| Hold buffers (own check) | under 10% of cell area | | 3.66% |
| Scan shift through 16 chains, reset to known outputs (own checks) | pass | pass | |
| Power on the workload, at TT | | 135.9 mW | 136.0 mW |
| Cells | planned 87,000, ceiling 100,000 | 86,770 synthesized, 122,371 placed | 86,770 synthesized, 123,474 placed |

W6 and WB6 are the whole sign-off runs of A0 (layout L22) and B0 (ECO run B5 on L22), made by one
`make signoff SIGNOFF_TOGETHER=1 SIGNOFF_FLAGS=--record` in a clone of commit 79c3afb, in 93
minutes; the own checks ran in the same call (`build/checks.log`). The clone's `build/` held a copy
of the build that made L22 and B5 from the same inputs; the rebuild from the RTL in R1 and RB1
wrote the same DEF, netlists and GDS. `runs/signoff.csv` holds the figures that W6 and WB6
recorded. The ECO's record is `runs/eco_b0.rst`. CI run C7, `.ci/run` on a clean clone of 40765f4
with an empty HOME, passed (exit 0, 10 minutes); the later commits change only the README and the
run table.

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
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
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
check together with its failing case.

`make signoff` rebuilds A0 to GDS (`make gds`: synthesis, floorplan, placement, clock tree,
global and detailed route, fillers, stream), builds B0 from it (`make b0`, the ECO in `eco/b0.tcl`),
and runs the whole sign-off on `signoff/ece.toml` and then on `signoff/ece_b0.toml` (side by side
with `SIGNOFF_TOGETHER=1`, which needs about 43 GB; `SIGNOFF_FLAGS=--record` writes the figures to
`runs/signoff.csv`), with the project's own checks beside them (`checks-placed`, `checks-final`, `checks-b0`, log in
`build/checks.log`). `make eco-timing` writes the ECO's before-and-after timing table, `make views`
the hand-off views of both revisions (listed in `doc/integration.rst`), and `make model` runs the
protocol models, outside CI; it needs Rumur.

The project needs the installed `signoff` command, which is its sign-off, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. The programs that run each step, and their versions, are
listed in `tools/README.rst`. Every build result goes under `build/`.
