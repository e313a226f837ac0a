# dmr_node: data-memory router node

`dmr_node` is one tile of the baseband array's 4x4 mesh. It holds 16 KB of
sample memory in eight 256x64 SRAM banks, serves the four processors around
it through a 6x8 bank crossbar, and relays packets to its four neighbours
through a five-port wormhole router with persistent routes. A DMA engine
moves blocks between the banks and the router's local port, and an APB slave
gives software its registers. The block is built flat on ASAP7 for 1.0 GHz
at the slow corner.

<img src="doc/images/spares.png" width="300" alt="routed layout of the release 1.2 candidate with the 53 spare groups marked">

The picture shows the routed design of the release 1.2 candidate from run
T6 (commit 808a03e), with the 53 spare groups marked (`make spare_picture`,
scaled to 600 pixels). `doc/images/routed.png` is the routed design of
release 1.1 from run F6.

## Status

**Release 1.2 is a candidate, not signed off.** It adds 848 spare cells in
53 groups to the base layers for metal-only changes, and closes the
switching case of the array's wiring, with the RTL unchanged (frozen at
ac5c9d8). Run T6 (commit 808a03e) built it to GDS and passed every project
check, the new spare report among them, and the loaded view met all ten of
its targets: setup in the switching case +2.4 ps (1.1: -3.4 ps), hold at FF
+6.1 ps bare and +2.0 ps in the hold case, seam margin +16.6 ps, `clk`
insertion 325.4 ps and skew 53.1 ps with the couplings twice. The spare
report gives every site within 23.19 um of a complete group (limit 25 um).
The design has 38,822 placed cells without spares, taps and fill, and the
848 spares beside them (104.3 um2). **Not yet run on this candidate**:
`make signoff` (record and release runs), so none of its figures are
sign-off's, and the planted fault of the spare report was seen to fail only
on an earlier layout of the series. The pending list is empty, since the
switching case is met. Run record: `runs/t6_spares_candidate.rst`.

**Release 1.1** is commit 1f01e8a, the latest signed-off release. It closes the tile with the
array's global wiring on its reserved tracks, with the RTL unchanged (frozen
at commit ac5c9d8). Run R3, a clean checkout of that commit built with
`make signoff SIGNOFF_FLAGS=--release`, gave **SIGNOFF PASS** at the release
bars in both modes, with all ten planted faults caught by their checks and
every project check passed on the same routed design. Run F6, the recorded
candidate (commit 1ee9b8b, byte for byte the same routed design), gave
SIGNOFF PASS in both modes with every project check passed, and its
figures are those below.

**1.1 is not signed off on one item**: with the array's wires switching
against the tile, setup at SS in `func` misses by 3.4 ps on two east mesh
output paths against their own 550 ps budget (`array_wire_setup_func` in
`signoff/pending` of its commit). Every path inside the tile meets, and across the seam
the sum of both tiles' sides stays at +14.2 ps or more. The integration
notes say what the array must then guarantee.

**Release 1.0** is commit 256826f, signed off by run R2 on the
bare tile. Both stay buildable from their commits with `make signoff`.
The tags `v1.0` and `v1.1` exist only in the repository where they were
made, so `doc/releases.rst` names each release by commit. The table below
holds release 1.1's figures.

| target | limit | measured (run F6) |
|---|---|---|
| clock | 1.0 ns at SS 0.63 V 100 C | setup slack +29.0 ps (`func`, SS), hold +7.1 ps (FF) |
| setup and hold uncertainty | 30 ps, 8 ps | as set in both modes |
| port budgets | processor 400 ps, mesh 550 ps, APB 4.5 ns | met at every corner |
| insertion delay, skew | at most 350 ps, 80 ps | 322.2 ps, 52.2 ps (own check, late derate, SRAMs included); sign-off: 263.3 ps, 34.1 ps |
| clock wire on M6 and M7 above the leaf level | at least 90% | 98.1% |
| padding on cells with six or more signal pins | one site each side | 7,629 cells, none short |
| reserved M6 and M7 tracks | empty | 0 of 71,231 shapes on them |
| SLVT share | at most 28% | 1.8% |
| static IR drop | 2% per rail | 0.89% (estimate, 3 mW per SRAM) |
| bank accesses per cycle | at least 6 | 6.0 |
| mesh output flits per cycle | at least 1 | 1.0 |
| load latency | at most 5 cycles | 5 |
| persistent flit crossing | at most 3 cycles | 3 |
| size | about 35,000 placed instances (first estimated at 48,000, corrected after trial synthesis); sign-off ceiling 70,000 cells | 37,015 without taps and fill (depth 16, the largest allowed) |
| utilization | 46% at synthesis | 45.6% at synthesis, 48.6% routed |
| die area | at most 27,689 um2 | 27,689 um2 |
| DRC, routing | no marker beyond a stock block's | 0, 0 |
| coverage, mutants | 90% lines and branches, 85% and 70% | 100%, 100%, 96.7%, 95% |
| array pin access | every processor and south-middle pin on a reserved track of its own | 674 of 674 |
| seam hold allowance, bare | at least 5% of both tiles' insertion plus 8 ps | 51.9 ps against 25.2 ps at the closest link |

With a minimum-width wire of the array on every reserved track (the loaded
view, `make array_wire_report`, run F6; release 1.0 in run L1):

| target | limit | release 1.0 | release 1.1 |
|---|---|---|---|
| setup, SS, `func`, array wires switching against the tile | at least 0 | -218.0 ps | **-3.4 ps, missed** (2 mesh output paths; listed) |
| setup, SS, `shift`, switching | at least 0 | +4,079.9 ps | +3,928.2 ps |
| hold, FF, both modes, bare and hold case | at least 0 | +6.5 ps, -36.9 ps | +8.1 ps, +5.7 ps |
| seam hold allowance, hold case | at least 5% of both insertions plus 8 ps | 19.9 ps short | 15.2 ps to spare |
| clk insertion and skew, couplings twice | at most 350 ps, 80 ps | 335.2 ps, 49.3 ps | 335.2 ps, 53.2 ps (58.2 ps latest twice to earliest none) |
| clock spread, twice less none, SS | n/a | 77.0 ps median | 4.4 ps median, 14.2 ps largest |

What is closed: the specification, interface, integration and review
documents, the two protocol models, the RTL (frozen), the self-checking
testbench with eleven runs (equal to the locked bench), the flow from
synthesis to GDS with scan, the clock trees with the clk port buffer and the
clock shields, the manufacturability rules, array pin access, the timing
exceptions, the hand-off views, the full sign-off and the project's own
checks, and the loaded view's geometry and every timing target of it but
one.

What remains open or weak:

- Setup in the switching case, -3.4 ps on two east mesh outputs (listed in
  `signoff/pending`). The last repair works against the loaded view's
  corner but does not see the reconvergence credit that a port path gives
  back there; raising its margin or the reference pins' uncertainty did not
  move those paths (run T1).
- The loaded view counts each coupling none, once or twice. It does not
  model an array edge faster than the tile's own, nor the noise that a
  switching array wire puts on a quiet tile net (design review V1).
- The bare tile's setup slack fell from +38.5 ps (1.0) to +29.0 ps, and the
  clock report's insertion rose from 271.1 ps to 322.2 ps, from the shields'
  ground capacitance.
- The two mutants that survive the sign-off's check are proved equivalent
  at unit level with the open formal tools; the equivalence tool stayed
  undecided on them (run M1).
- The timing models are of the bare tile and the functional mode only and
  include the constraints' derates. The kit has one RC model, so one SPEF
  serves both corners. The abstract carries no antenna data, and no
  array-level router has reached the pins yet.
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
| `make own_checks` | clock insertion and skew, clock layers, padding and reserved tracks, SLVT share, placement figures, scan shift, unknown outputs, the seam's hold allowance, the reach of the timing exceptions, both parts of the loaded view, and the spare report |
| `make clock_structure` | the clock tree as built, with insertion at the port registers of each edge |
| `make mutant_proofs` | unit proofs of the two surviving mutants |
| `make spare_report` | the spare cells of the routed design: groups, LOCKED and dont_touch, ties and open outputs by cell type, spare flip-flops on their chains, and the reach round the macros (at most 25 um) |
| `make array_wire_report` | the loaded view: a stand-in wire as a net of its own on every reserved track, its geometry and rule check (`array_wire_geometry`), and every timing case with the couplings counted none, once and twice against the targets (`array_wire_timing`) |
| `make model` | the two protocol models (needs the `rumur` package; outside CI) |

Build outputs go to `build/`. The documents are in `doc/` (specification,
interface, integration notes, design review and releases), the run records
in `runs/`.
