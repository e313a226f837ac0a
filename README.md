# dmr_node: data-memory router node

`dmr_node` is one tile of the baseband array's 4x4 mesh. It holds 16 KB of
sample memory in eight 256x64 SRAM banks, serves the four processors around
it through a 6x8 bank crossbar, and relays packets to its four neighbours
through a five-port wormhole router with persistent routes. A DMA engine
moves blocks between the banks and the router's local port, and an APB slave
gives software its registers. The block is built flat on ASAP7 for 1.0 GHz
at the slow corner.

<img src="doc/images/routed.png" width="300" alt="routed layout: four facing SRAM pairs around the centre cross">

The picture shows the routed design of run F2 (made by `make gds` and scaled
to 600 pixels).

## Status

Run F2 gave **SIGNOFF PASS** in both modes (`func` and `shift`) at every
corner, and every project check passed on the same routed design. It was
built by make from a clean checkout of commit 29182a3, at which the RTL is
frozen (RTL freeze at commit ac5c9d8, die 166.40 um square, 27,689 um2).
The figures below come from that run. The layout scripts changed after it
(commits 9e58a67 and 8325ce9) without changing the routed result as far as a
rebuild showed (+28.7 ps setup and +6.3 ps hold extracted), and the full
sign-off was not repeated on them.

| target | limit | measured (run F2) |
|---|---|---|
| clock | 1.0 ns at SS 0.63 V 100 C | setup slack +33.1 ps (`func`, SS), hold +4.1 ps (FF) |
| setup and hold uncertainty | 30 ps, 8 ps | as set in both modes |
| insertion delay, skew | at most 350 ps, 80 ps | 255.9 ps, 46.0 ps (own check, SRAMs included); sign-off: 201.7 ps, 18.3 ps |
| clock wire on M6 and M7 above the leaf level | at least 90% | 97.9% |
| padding on cells with six or more signal pins | one site each side | 7,629 cells, none short |
| reserved M6 and M7 tracks | empty | 0 of 87,200 shapes on them |
| SLVT share | at most 28% | 0.7% |
| static IR drop | 2% per rail | 0.97% (estimate, 3 mW per SRAM) |
| bank accesses per cycle | at least 6 | 6.0 |
| mesh output flits per cycle | at least 1 | 1.0 |
| load latency | at most 5 cycles | 5 |
| persistent flit crossing | at most 3 cycles | 3 |
| size | about 35,000 placed instances (estimated at 48,000, corrected after trial synthesis); sign-off ceiling 70,000 cells | 34,676 without taps and fill (run F2, depth 16, the largest allowed) |
| utilization | 46% at synthesis | 45.6% at synthesis, 48.4% routed |
| DRC, routing | no marker beyond a stock block's | 0, 0 |
| coverage, mutants | 90% lines and branches, 85% and 70% | 100%, 100%, 96.7%, 95% |

What is closed: the specification, interface and review documents, the two
protocol models, the RTL (frozen), the self-checking testbench with ten runs,
the flow from synthesis to GDS with scan, the clock trees and the
manufacturability rules, the full sign-off and the project's own checks.

What is open (`signoff/pending` and the design review):

- The M5 landings that let the array reach the east and west processor pins
  from their reserved M6 tracks are not drawn.
- The north, south and mid-south pins need a reserved M7 track each before
  the array can reach them over the tiles.
- The clock tree comes from the tree builder, with every net above the leaf
  level held to M6 and M7, rather than the planned trunk and H-tree to
  sixteen taps. Its insertion delay, skew and layer share meet their targets.
- Hold across the seam between tiles is left to array-level timing.
- The hand-off views are incomplete: the abstract LEF with the reserved
  tracks as blockages, the block's Liberty views and the hand-off SPEF are
  not built. GDS, netlist, constraints and the pin order (integration notes)
  are.

## Use

The tools the project needs are the installed `signoff` command, which is the
project's sign-off, and the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, together with OpenROAD, KLayout, Verilator
and the ASAP7 kit as installed.

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs: design rules, bench, coverage and mutants, the flow through detailed placement, equivalence of the placed netlist with the RTL, constraints and taps on it, and the floorplan and scan check |
| `make bench` | the ten bench runs on the RTL |
| `make place` | synthesis and the layout stages to detailed placement, with a picture |
| `make gds` | the whole flow to the routed database and the GDS |
| `make signoff` | the flow to GDS, the whole sign-off and the project's own checks |
| `make own_checks` | clock insertion and skew, clock layers, padding and reserved tracks, SLVT share, placement figures, scan shift and unknown outputs |
| `make model` | the two protocol models (needs the `rumur` package; outside CI) |

Build outputs go to `build/`. The documents are in `doc/` (specification,
interface, integration notes and design review), the run records in `runs/`.
