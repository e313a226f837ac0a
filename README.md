# dmr_node: data-memory router node

`dmr_node` is one tile of the baseband array's 4x4 mesh. It holds 16 KB of
sample memory in eight 256x64 SRAM banks, serves the four processors around
it through a 6x8 bank crossbar, and relays packets to its four neighbours
through a five-port wormhole router with persistent routes. A DMA engine
moves blocks between the banks and the router's local port, and an APB slave
gives software its registers. The block is built flat on ASAP7 for 1.0 GHz
at the slow corner.

<img src="doc/images/routed.png" width="300" alt="routed layout of release 1.2">

The picture shows the routed design of release 1.2 from run R5 (commit
bff1fd1; the flow's layout picture, scaled to 600 pixels). Its spare groups
are marked in `doc/images/spares.png` (`make spare_picture`, run T6, the
same routed design).

## Status

**Release 1.2 is commit bff1fd1, signed off on every item by run R5.** A
clean checkout of that commit built with
`make signoff SIGNOFF_FLAGS=--release` gave **SIGNOFF PASS** at the release
bars in both modes (sign-off 1.6d, lock 3 of 3), with all eleven planted
faults caught by their checks, every project check passed on the same
routed design, every target of the loaded view met, and an empty pending
list. Run F7, the recorded candidate (commit baf09b3, which differs from
bff1fd1 only in documents and the record), gave the figures below; every
one of the 24 recorded figures of R5 equals F7's. Release 1.2 adds 848 spare
cells in 53 groups to the base layers for metal-only changes, and closes
the switching case of the array's wiring that 1.1 missed, with the RTL
unchanged (frozen at ac5c9d8). Run records: `runs/f7_release_candidate.rst`
and `runs/r5_release.rst`.

**Release 1.1** is commit 1f01e8a, signed off by run R3 but for one listed
item (setup in the switching case, -3.4 ps). **Release 1.0** is commit
256826f, signed off by run R2 on the bare tile. Both stay buildable from
their commits with `make signoff`; 1.1's flow was rebuilt to its routed
design on a machine of this kind during the work on 1.2, and 1.0's has not
been rebuilt since its release. The tags `v1.0`, `v1.1` and `v1.2`
exist only in the repository where they were made, so `doc/releases.rst`
names each release by commit. The figures in this file come from runs F7
and R5 (release 1.2) and F6 (release 1.1), as each column says.

| target | limit | release 1.2 (runs F7, R5) | release 1.1 (run F6) |
|---|---|---|---|
| clock | 1.0 ns at SS 0.63 V 100 C | setup slack +36.7 ps (`func`, SS), hold +8.5 ps (FF, both modes) | +29.0 ps, +7.1 ps |
| setup and hold uncertainty | 30 ps, 8 ps | as set in both modes | as set |
| port budgets | processor 400 ps, mesh 550 ps, APB 4.5 ns | met at every corner | met |
| insertion delay, skew | at most 350 ps, 80 ps | 308.7 ps, 50.7 ps (own check, late derate, SRAMs included); sign-off: 247.9 ps, 31.3 ps | 322.2 ps, 52.2 ps; 263.3 ps, 34.1 ps |
| clock wire on M6 and M7 above the leaf level | at least 90% | 97.6% | 98.1% |
| padding on cells with six or more signal pins | one site each side | 7,603 cells, none short | 7,629 cells, none short |
| reserved M6 and M7 tracks | empty | 0 of 75,630 shapes on them | 0 of 71,231 |
| SLVT share | at most 28% | 3.3% | 1.8% |
| static IR drop | 2% per rail | 0.91% (estimate, 3 mW per SRAM) | 0.89% |
| bank accesses per cycle | at least 6 | 6.0 | 6.0 |
| mesh output flits per cycle | at least 1 | 1.0 | 1.0 |
| load latency | at most 5 cycles | 5 | 5 |
| persistent flit crossing | at most 3 cycles | 3 | 3 |
| size | about 35,000 placed instances (first estimated at 48,000, corrected after trial synthesis); sign-off ceiling 70,000 cells | 35,285 at detailed placement; 38,822 routed without spares, taps and fill, and **848 spare cells beside them** (39,670 in all) | 37,015 routed, no spares |
| utilization | 46% at synthesis | 45.6% at synthesis, 50.0% routed | 48.6% routed |
| die area | at most 27,689 um2 | 27,689 um2 | 27,689 um2 |
| DRC, routing | no marker beyond a stock block's | 0, 0 | 0, 0 |
| coverage, mutants | 90% lines and branches, 85% and 70% | 100%, 100%, 96.7%, 95% | the same |
| array pin access | every processor and south-middle pin on a reserved track of its own | 674 of 674 | 674 of 674 |
| seam hold allowance, bare | at least 5% of both tiles' insertion plus 8 ps | 55.6 ps against 23.7 ps at the closest link | 51.9 ps against 25.2 ps |
| spare cells | every site within 25 um of a complete group (specification, section Spare cells) | 53 groups, 848 cells, 104.3 um2; worst reach 23.19 um | none |

The spares cost 848 placed cells and 104.3 um2 of cell area; with the hold
repair stage that came with them (2,353 buffers in run T6), utilization
rose from 48.6% to 50.0%, and the `clk` sinks from 12,429 to 12,535 (106
spare flip-flops), while insertion fell from 322.2 ps to 308.7 ps and skew
from 52.2 ps to 50.7 ps (own clock report). The size figure of about
35,000 placed instances counts no spare.

With a minimum-width wire of the array on every reserved track (the loaded
view, `make array_wire_report`; release 1.0 in run L1, 1.1 in run F6, 1.2
in runs F7 and R5):

| target | limit | release 1.0 | release 1.1 | release 1.2 |
|---|---|---|---|---|
| setup, SS, `func`, array wires switching against the tile | at least 0 | -218.0 ps | -3.4 ps, missed (listed) | **+2.4 ps, met** |
| setup, SS, `shift`, switching | at least 0 | +4,079.9 ps | +3,928.2 ps | +4,060.8 ps |
| hold, FF, both modes, bare and hold case | at least 0 | +6.5 ps, -36.9 ps | +8.1 ps, +5.7 ps | +6.1 ps, +2.0 ps |
| seam hold allowance, hold case | at least 5% of both insertions plus 8 ps | 19.9 ps short | 15.2 ps to spare | 16.6 ps to spare |
| clk insertion and skew, couplings twice | at most 350 ps, 80 ps | 335.2 ps, 49.3 ps | 335.2 ps, 53.2 ps (58.2 ps latest twice to earliest none) | 325.4 ps, 53.1 ps (62.3 ps latest twice to earliest none) |
| clock spread, twice less none, SS | n/a | 77.0 ps median | 4.4 ps median, 14.2 ps largest | 9.2 ps median, 26.9 ps largest |

What is closed: the specification, interface, integration and review
documents, the two protocol models, the RTL (frozen), the self-checking
testbench with eleven runs (equal to the locked bench), the flow from
synthesis to GDS with scan and spare cells, the clock trees with the clk
port buffer and the clock shields, the manufacturability rules, array pin
access, the timing exceptions, the hand-off views (the spare list among
them), the full sign-off and the project's own checks, and every target of
the loaded view.

What remains open or weak:

- The loaded view's clock spread doubled against 1.1 (median 9.2 ps,
  largest 26.9 ps, run F7). The first repair after detailed routing does
  not hold the clock, and its rerouting moves the upper wires of 114 clock
  nets away from their shields (79 in 1.1); the later re-shielding leaves
  799 pieces out for want of a strap. Every clock target is still met, but
  the hold case has 2.0 ps left (1.1: 5.7 ps). Holding the clock in that
  repair is the fix; it changes the base layers and is not in 1.2 (design
  review, row K1).
- The hold repair stage pads every end to 8 ps at the bare fast corner
  (2,353 buffers in run T6), since the hold case is not timed inside the
  repair session (design review, row Q1).
- The port delays refer to a register picked again in each session; no
  register is named in the constraints (row Q3).
- No layer-by-layer comparison shows that a rebuild of the base layers
  equals the released ones (row Q4); the release run's routed DEF and GDS
  equal those of an earlier build of the same commit (run R5).
- The spares are x1 and x2 cells only, with no x4 driver, clock gate or
  `pclk` flip-flop (row Q5); the integration notes list what they cannot
  serve.
- The loaded view counts each coupling none, once or twice. It does not
  model an array edge faster than the tile's own, nor the noise that a
  switching array wire puts on a quiet tile net (design review V1).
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
| spare cells with group, position and the net on each input | `spares.tsv`, committed as `doc/spares.tsv` |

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
