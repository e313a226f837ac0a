# dmr_node: data-memory router node

`dmr_node` is one tile of the baseband array's 4x4 mesh. It holds 16 KB of
sample memory in eight 256x64 SRAM banks, serves the four processors around
it through a 6x8 bank crossbar, and relays packets to its four neighbours
through a five-port wormhole router with persistent routes. A DMA engine
moves blocks between the banks and the router's local port, and an APB slave
gives software its registers. The block is built flat on ASAP7 for 1.0 GHz
at the slow corner.

<img src="doc/images/routed.png" width="300" alt="routed layout: four facing SRAM pairs around the centre cross">

The picture shows the routed design of run F3, which the release run R2
reproduced (made by `make gds` and scaled to 600 pixels).

## Status

**Release 1.0** is commit 256826f (tag `v1.0`). Run R2, a clean checkout of
that commit built with `make signoff SIGNOFF_FLAGS=--release`, gave
**SIGNOFF PASS** at the release bars in both modes (`func` and `shift`) at
every corner, with all eight planted faults caught by their checks, and
every project check passed on the same routed design. The exit criteria E1
(full sign-off at 1.0 GHz in both modes) and E2 (clock-layer share, padding
and empty reserved tracks from the routed database) hold on that one run,
and the hand-off views of E3 were built and checked in it. R2's routed
design is byte for byte that of run F3 (commit 6561983), from which the
figures below come; an earlier release run, R1 (commit 6e574cc), passed
before the bench gained its saturation run. RTL freeze is at commit
ac5c9d8; the die is 166.40 um square (27,689 um2).

| target | limit | measured (run F3) |
|---|---|---|
| clock | 1.0 ns at SS 0.63 V 100 C | setup slack +38.5 ps (`func`, SS), hold +6.5 ps (FF) |
| setup and hold uncertainty | 30 ps, 8 ps | as set in both modes |
| port budgets | processor 400 ps, mesh 550 ps, APB 4.5 ns | met at every corner |
| insertion delay, skew | at most 350 ps, 80 ps | 271.1 ps, 53.8 ps (own check, late derate, SRAMs included); sign-off: 224.1 ps, 26.5 ps |
| clock wire on M6 and M7 above the leaf level | at least 90% | 97.9% |
| padding on cells with six or more signal pins | one site each side | 7,621 cells, none short |
| reserved M6 and M7 tracks | empty | 0 of 87,340 shapes on them |
| SLVT share | at most 28% | 1.7% |
| static IR drop | 2% per rail | 0.91% (estimate, 3 mW per SRAM) |
| bank accesses per cycle | at least 6 | 6.0 |
| mesh output flits per cycle | at least 1 | 1.0 |
| load latency | at most 5 cycles | 5 |
| persistent flit crossing | at most 3 cycles | 3 |
| size | about 35,000 placed instances (first estimated at 48,000, corrected after trial synthesis); sign-off ceiling 70,000 cells | 37,158 without taps and fill (depth 16, the largest allowed) |
| utilization | 46% at synthesis | 45.6% at synthesis, 48.7% routed |
| die area | at most 27,689 um2 | 27,689 um2 |
| DRC, routing | no marker beyond a stock block's | 0, 0 |
| coverage, mutants | 90% lines and branches, 85% and 70% | 100%, 100%, 96.7%, 95% |
| array pin access | every processor and south-middle pin on a reserved track of its own | 674 of 674 |
| seam hold allowance | at least 5% of both tiles' insertion plus 8 ps | 46.9 ps against 21.5 ps at the closest link |

What is closed: the specification, interface, integration and review
documents, the two protocol models, the RTL (frozen), the self-checking
testbench with eleven runs, the flow from synthesis to GDS with scan, the clock
trees and the manufacturability rules, array pin access from the reserved
tracks, the seam's hold allowance, the timing exceptions (194 excepted
endpoints in each mode, none between clk registers), the hand-off views,
the full sign-off and the project's own checks. `signoff/pending` is empty.

What remains open or weak, none of it a sign-off miss:

- With a grounded wire on every reserved track, as a fully routed array
  would leave, the worst setup slack falls from +39.5 ps to +5.0 ps and the
  clk insertion rises to 287.5 ps (run A1, design review D2). Switching
  neighbours are not modelled. Repair with the array's capacitance gained
  13 ps there but lost 11 ps on the bare tile and was not adopted.
- The two mutants that survive the sign-off's check are proved equivalent
  at unit level with the open formal tools; the equivalence tool stayed
  undecided on them (run M1).
- The timing models cover the functional mode only and include the
  constraints' derates. The kit has one RC model, so one SPEF serves both
  corners. The abstract carries no antenna data, and no array-level router
  has reached the pins yet. The south M6 array pins sit at exactly the
  minimum spacing from reserved M6 track 0.
- At the fast corner the flow's timer skips a few XOR/XNOR arcs that the FF
  library lacks; sign-off times them itself.

## Hand-off views

`make handoff` builds these into `build/handoff/` from the routed design
and lists them with their sizes in `manifest.txt`. The integration notes
(`doc/integration.rst`) describe each.

| view | file |
|---|---|
| GDS, as sign-off reads it | `dmr_node.gds` |
| abstract LEF, reserved tracks as the only openings on M6 and M7 | `dmr_node.lef` |
| routed netlist, without and with supplies | `dmr_node.v`, `dmr_node.pg.v` |
| parasitics (the kit's one RC model) | `dmr_node.spef` |
| flat constraints per mode | `dmr_node_func.sdc`, `dmr_node_shift.sdc` |
| timing models, slow and fast corner | `dmr_node_slow.lib`, `dmr_node_fast.lib` |
| pin order with each array pin's reserved track | `pin_order.tsv`, committed as `doc/pin_order.tsv` |

## Use

The tools the project needs are the installed `signoff` command, which is the
project's sign-off, and the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, together with OpenROAD, KLayout,
Verilator, the open formal tools (sby, Yosys) and the ASAP7 kit as
installed.

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs: design rules, bench, coverage and mutants, the flow through detailed placement, equivalence of the placed netlist with the RTL, constraints and taps on it, the floorplan and scan check, and the proofs of the surviving mutants |
| `make bench` | the eleven bench runs on the RTL |
| `make place` | synthesis and the layout stages to detailed placement, with a picture |
| `make gds` | the whole flow to the routed database and the GDS |
| `make handoff` | the hand-off views, the check of the abstract and the pin order compare |
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--release` for a release) |
| `make own_checks` | clock insertion and skew, clock layers, padding and reserved tracks, SLVT share, placement figures, scan shift, unknown outputs, the seam's hold allowance and the reach of the timing exceptions |
| `make clock_structure` | the clock tree as built, with insertion at the port registers of each edge |
| `make mutant_proofs` | unit proofs of the two surviving mutants |
| `make array_wire_report` | timing of the routed design with a grounded wire on every reserved track, against the bare design |
| `make model` | the two protocol models (needs the `rumur` package; outside CI) |

Build outputs go to `build/`. The documents are in `doc/` (specification,
interface, integration notes and design review), the run records in `runs/`.
