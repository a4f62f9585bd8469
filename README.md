# Wiarton-ECE

Wiarton-ECE is the Reed-Solomon erasure-coding engine of a far-memory NIC. On eviction it cuts a 4 KB
host page into eight 512-byte data splits, adds two parity splits of a systematic RS(10,8) code over
GF(2^8) and sends the ten split packets to ten nodes named by a placement table. On a read it collects
the returning splits in any order, passes the data splits to the host, closes the page at the eighth
arrival and rebuilds up to two missing data splits. The block is one flat level, `ece`, in ASAP7 at
1.06 GHz (SS, 0.63 V, 100 C), with 13 SRAM macros and about 87,000 cells at 32 GF byte lanes.

![Placement of layout L21 by unit](doc/layout.png)

The picture shows layout L21, the A0 layout of commit d9d5efb, with every standard cell coloured by
its unit: host_port blue, net_port orange, enc_acc green, dec_acc red, solver purple, its rebuild
buffer pink, slot_tracker cyan and ring_if olive. The four decode slices stand along the south edge,
each a bank 0 and a bank 1 macro around a channel of dec_acc and solver logic, and the encode
macros hang from the north edge. The dashed boxes are the port register bands, pin ticks outside the
die carry the colour of their group, and the grey lines are the M6 and M7 straps. Only flops, clock
gates and tie cells keep their unit in the flat netlist, so other cells take the unit of most of
their neighbours. The routed view is in [doc/layout_routed.png](doc/layout_routed.png); both are
drawn by `make picture` and copied into `doc/` by hand.

## Status

The design is **not signed off**. The last whole sign-off runs, W5 for A0 and WB4 for B0, end
SIGNOFF FAIL. Setup, hold, transition, IR drop, DRC, LVS, equivalence, the frozen items of B0 and every own check
pass. These items are open, each listed in `signoff/pending` with its figure and cause:

- the two read-return goals beyond the locked limits (1.053 and 1.069 cycles a beat against 1.0),
  after three attempts (`runs/read_return.rst`);
- port skew at SS: six port registers sit 50.7 ps after the mean clock arrival, against 47.15 ps;
- one host input, host_ev_data[133], drives a gate with no port buffer in the final netlist; the
  setup repair of the clock-tree stage removed that buffer.

The port items came with layout L21. The RTL gained a fix after the bench found that the slot
tracker stopped taking reads after all 32 slots had been in use, and the layouts of that RTL first
missed setup (`runs/slot_release.rst`). L21 closes setup and hold but not those two items. The
layout of the previous RTL (L14, rebuilt as L16, with B0 as B1) passed both items (runs W3 and
WB1), with that fault in its RTL.

| Target (specification) | Limit | A0 (W5) | B0 (WB4) |
|---|---|---|---|
| Eviction throughput | at most 160 cycles a page | 160 | 160 |
| Read return, all ten splits back | at most 1.0 cycle a beat | 1.000 | 1.000 |
| Read return, cancels take effect | at most 1.0 cycle a beat | 1.053 (pending) | 1.053 (pending) |
| Read return, two data nodes down | at most 1.0 cycle a beat | 1.069 (pending) | 1.069 (pending) |
| Line and branch coverage, mutants caught | at least 90%, 85% | 100%, 100% | 100%, 100% |
| Setup WNS at SS, 28 ps uncertainty | at least 0 | +5.1 ps func, +523.6 ps shift | +5.6 ps func, +524.3 ps shift |
| Hold WNS at FF | at least 0, with 5 ps (A0) and 10 ps (B0) | +9.8 ps | +4.6 ps |
| Max transition on signal nets, worst at SS | 150 ps (A0), 100 ps (B0) | 125.1 ps | 91.9 ps |
| Port buffers on every switching port | all | host_ev_data[133] has none (pending) | the same (pending) |
| Port registers about the mean clock arrival | within 47.15 ps | 50.7 ps at SS (pending) | 50.9 ps at SS (pending) |
| Clock-pin slew at TT | 60 ps | 25.5 ps | 25.5 ps |
| Static IR drop | at most 3% per rail | 1.77% VDD, 1.84% VSS | 1.77% VDD, 1.84% VSS |
| DRC beyond a stock block, LVS, router | none, clean, none | 0, passed, 0 | 0, passed, 0 |
| Equivalence with the RTL | proved | proved | proved, and by the own step |
| Die area | at most 62,718 um2 | 62,717 um2 | 62,717 um2 |
| SLVT share (own check) | at most 25% of cells | 3.3% | 3.3% |
| Utilisation, densest 20 um bin (own check) | at most 65%, 80% | 58.3%, 63.7% | |
| Predicted B0 ECO (own check) | at most 1,500 cells | 11 | |
| ECO cells added or resized, largest move (own check) | at most 3,000, 2 um | | 1,382, 1.188 um |
| Hold buffers (own check) | under 10% of cell area | | 4.20% |
| Scan shift through 16 chains, reset to known outputs (own checks) | pass | pass | |
| Power on the workload, at TT | | 136.1 mW | 136.3 mW |
| Cells | planned 87,000, ceiling 100,000 | 86,770 synthesized | 86,770 synthesized, 1,185 added |

W5 and WB4 are the whole sign-off runs of A0 (commit d9d5efb, layout L21) and of B0 (commit
abd5f51, ECO run B4 on L21), from one clone; abd5f51 changes only the ECO script. The own checks ran
in the same clone. How the runs were made, and what was not run, is in `runs/release_pass.rst`; the
ECO's record is `runs/eco_b0.rst`. `runs/signoff.csv` holds the figures that W5 and WB4 recorded.
CI run C6, `.ci/run` on a clean clone of b0bde70 with an empty HOME, passed in 14 minutes; the
later commits change only documents, records and `signoff/pending`.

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
