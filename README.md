# dmr_node: data-memory router node

`dmr_node` is one tile of the baseband array's 4x4 mesh. It holds 16 KB of
sample memory in eight 256x64 SRAM banks, serves the four processors around
it through a 6x8 bank crossbar, and relays packets to its four neighbours
through a five-port wormhole router with persistent routes. A DMA engine
moves blocks between the banks and the router's local port, and an APB slave
gives software its registers. The block is built flat on ASAP7 for 1.0 GHz
at the slow corner.

<img src="doc/images/placed.png" width="300" alt="placed layout: four facing SRAM pairs around the centre cross">

The picture shows the placed design of run P2 (made by `make layout_picture`
and scaled to 600 pixels).

## Status

The design is **not signed off**. The RTL, the testbench, the protocol models
and the flow through detailed placement are complete at full size. The clock
tree, routing, GDS and the full sign-off run are the next work. Figures below
come from commit 9e47057 unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 ns at SS 0.63 V 100 C | placed WNS +53.0 ps, TNS 0 (ideal clocks) | P2 |
| bank accesses per cycle | at least 6 | 6.0 | bench `test=workload` |
| mesh output flits per cycle | at least 1 | 1.0 | bench `test=workload` |
| load latency | at most 5 cycles | 5 | bench, every run |
| persistent flit crossing | at most 3 cycles | 3 | bench, every run |
| size | about 48,000 placed instances | 34,401 without taps (depth 16, the largest allowed) | P2 |
| utilization | 46% | 47.3% after placement, die 166.40 um (estimate until RTL freeze) | P2 |
| SLVT share | at most 28% | 1.5% | P2 |
| hold | no violation | -7.6 ps before the clock tree | P2 |
| insertion delay, skew | 350 ps, 80 ps | not built yet | |
| clock on M6 and M7 | at least 90% above the leaf level | not built yet | |
| static IR drop | 2% per rail | not run | |

Closed: the specification, interface and review documents, the two protocol
models, the whole RTL, the self-checking testbench with ten runs (all pass on
the RTL), the equivalence proof of the synthesized and the placed netlists,
the floorplan, manufacturability rules, power grid, scan insertion and
placement, and the project's own checks of scan shift, unknown outputs, SLVT
share and placement figures.

Open: see `signoff/pending` and the design review's open rows (the M5
landings of the east and west processor pins, the reserved-track access to
the north, south and mid-south pins, hold across the seam between tiles).

## Use

The tools the project needs are the installed `signoff` command, which is the
project's sign-off, and the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, together with OpenROAD, KLayout, Verilator
and the ASAP7 kit as installed.

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs: design rules, bench and mutants, the flow through detailed placement, equivalence of the placed netlist, constraints and taps on it, and the floorplan and scan check |
| `make bench` | the ten bench runs on the RTL |
| `make place` | synthesis and the layout stages to detailed placement, with a picture |
| `make model` | the two protocol models (needs the `rumur` package; outside CI) |
| `make scan_check xcheck vt_share placement_figures` | the project's own checks |
| `make signoff` | the whole sign-off |

Build outputs go to `build/`. The documents are in `doc/`, the run records in
`runs/`.
