# Wiarton-ECE

Wiarton-ECE is the Reed-Solomon erasure-coding engine of a far-memory NIC. On eviction it cuts a 4 KB
host page into eight 512-byte data splits, adds two parity splits of a systematic RS(10,8) code over
GF(2^8) and sends the ten split packets to ten nodes named by a placement table. On a read it collects
the returning splits in any order, passes the data splits to the host, closes the page at the eighth
arrival and rebuilds up to two missing data splits. The block is one flat level, `ece`, in ASAP7 at
1.06 GHz (SS, 0.63 V, 100 C), with 13 SRAM macros and about 87,000 cells at 32 GF byte lanes.

![Routed layout](doc/layout.png)

The picture (made by `flow/picture.tcl`) shows the routed layout of run L14, the layout of commit
02c3e57: the four decode slices along the south edge, the two encode slices along the north edge,
the metadata macro in the west strip, and the port registers held in bands along the west and east
edges.

## Status

The design is **not signed off**. The last whole sign-off run, W3 on the layout of commit 02c3e57,
ends SIGNOFF OPEN. Every check passes except the two read-return goals that the project adds beyond
the locked limits (1.053 and 1.069 cycles a beat against 1.0), which stand in `signoff/pending`.

The RTL was frozen at commit 0580769. Three changes followed, each with its report line (see
`runs/closing_pass.rst`): the reset synchronizer's test bypass is built from kit cells, each port
group has a reset stage of its own, and the bench has tests for the last mutant survivors. The B0
ECO, the hand-off views other than GDS, and LANES = 16 are not built.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Eviction throughput | at most 160 cycles a page | 160 | F6, 5033dc8 |
| Read return, all ten splits back | at most 1.0 cycle a beat | 1.000 | F6, 5033dc8 |
| Read return, cancels take effect | at most 1.0 cycle a beat | 1.053 (pending) | F6, 5033dc8 |
| Read return, two data nodes down | at most 1.0 cycle a beat | 1.069 (pending) | F6, 5033dc8 |
| Line and branch coverage | at least 90% | 100% and 100% | F6, 5033dc8 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | F6, 5033dc8 |
| Setup WNS at SS, 28 ps uncertainty | at least 0 | +11.4 ps (func), +492 ps (shift) | W3, 1ba8d11 |
| Hold WNS, 5 ps uncertainty | at least 0 | +4.6 ps at FF | W3, 1ba8d11 |
| Max transition on signal nets | 150 ps | electrical passed | W3, 1ba8d11 |
| Clock-pin slew at TT | 60 ps | 26.9 ps | W3, 1ba8d11 |
| Static IR drop | at most 3% per rail | 1.79% VDD, 1.88% VSS | W3, 1ba8d11 |
| DRC beyond a stock block, LVS | none, clean | 0, passed | W3, 1ba8d11 |
| SLVT share | at most 25% of cells | 4.1% | L14, 02c3e57 |
| Utilisation, densest 20 um bin | at most 65%, 80% | 58.6%, 69.2% | L14, 02c3e57 |
| Predicted B0 ECO | at most 1,500 cells | 5 | L14, 02c3e57 |
| Port registers about the mean clock arrival (project check) | within 47 ps | 35.9 ps at SS | L14, 02c3e57 |
| Clock slew on every tree pin at TT (project check) | 60 ps | 56.5 ps | L14, 02c3e57 |
| Overflow, router violations | none | 0, 0 | L14, 02c3e57 |
| Hold buffers, B0 | under 10% of cell area | B0 not built | |
| Cells | planned 50,000, ceiling 100,000 | 86,945 synthesized | L14, 02c3e57 |

F runs ran the sign-off command's function checks on their commit, and C4 is the CI command on a
clean clone of f179437 with a bare environment (exit 0, 12 minutes). L14 is the layout of 02c3e57,
W3 the whole sign-off run on it. The run table and the records are in `runs/`; `runs/signoff.csv`
holds the main figures of the last whole run, which the sign-off command compares against.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `ece` |
| `models/` | simulation models of the three SRAM macros and of the kit cells that the RTL instantiates, for our own runs |
| `tb/` | self-checking testbench and reference model |
| `protocol/` | Murphi models of the read protocol and the decode pipeline |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, macros, pins, power grid, scan, placement, clock tree, routing and stream scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interfaces, integration notes and design review |
| `runs/` | run table and records |
| `tools/` | how synthesis, layout, simulation and equivalence are run, with versions |
| `tests/cases/` | bad inputs that each own check must refuse |

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage, mutant and goal checks, synthesis,
the flow through global placement with scan stitching, the equivalence check of the placed netlist
against the RTL, the early sign-off of the placed design in both modes, and the floorplan and scan
check together with its failing case.

`make signoff` rebuilds the level to GDS (`make gds`: clock tree, global route, detailed route,
fillers, stream) and runs the whole sign-off and the project's own checks (`checks-placed`,
`checks-final`). `make model` runs the protocol models, outside CI; it needs Rumur.

The project needs the installed `signoff` command, which is its sign-off, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. The programs that run each step, and their versions, are
listed in `tools/README.rst`. Every build result goes under `build/`.
