# dmr_node: data-memory router node

`dmr_node` is one tile of the baseband array's 4x4 mesh. It holds 16 KB of
sample memory in eight 256x64 SRAM banks, serves the four processors around
it through a 6x8 bank crossbar, and relays packets to its four neighbours
through a five-port wormhole router with persistent routes. A DMA engine
moves blocks between the banks and the router's local port, and an APB slave
gives software its registers. The block is built flat on ASAP7 for 1.0 GHz
at the slow corner.

<img src="doc/images/routed_1.3.png" width="300" alt="routed layout of release 1.3">

The picture shows the routed design of release 1.3 (the flow's layout
picture, scaled to 600 pixels), made by `make eco_gds` from the ECO's
layout, whose DEF is byte for byte that of runs F8 and R6. The 21 spares
that release 1.3 used are marked in `doc/images/eco_spares_1.3.png`; every
spare group of the base layers is marked in `doc/images/spares.png`
(release 1.2, run T6).

## Status

**Release 1.3 is commit c297948, signed off by run R6 (SIGNOFF PASS on both configurations at the release bars).**
Release 1.3 refuses a write to RING_BASE or RING_SIZE, with PSLVERR and no
effect, while a persistent route into the local port is enabled or a frame
is still arriving there, so that the 10-cycle bound on a processor's wait
for its bank holds for any software (specification, sections Refused ring
writes and Worst wait for a bank). It is made in metal only, as an ECO on
release 1.2's routed database: 21 spare cells take the change, 48 nets are
routed again on M1 to M5, and no cell is added, removed, moved or resized.
The committed `rtl/`, `tb/` and `model/` stay release 1.2's; release 1.3's
changes are the patches in `eco/`, applied to a copy by `make eco_src`.
`make signoff` builds release 1.2, then the ECO on it, and runs both
sign-off configurations (`signoff/dmr_node.toml`,
`signoff/dmr_node_eco1.toml`) and every own check on both layouts. Run
records: `runs/t7_eco_trials.rst`, `runs/f8_release_candidate.rst` and
`runs/r6_release.rst`.

**Release 1.2** is commit bff1fd1, signed off by run R5 (and rebuilt with
every recorded figure equal in run F8). **Release 1.1** is commit 1f01e8a,
signed off by run R3 but for one listed item (setup in the switching case,
-3.4 ps). **Release 1.0** is commit 256826f, signed off by run R2 on the
bare tile. Each stays buildable from its commit with `make signoff`; 1.2's
layout was rebuilt on this machine for 1.3 (its GDS and DEF equal a rebuild
on another machine of this kind, and every GDS layer equals the committed
digest), 1.1's during the work on 1.2, and 1.0's has not been rebuilt since
its release. The tags `v1.0`, `v1.1`, `v1.2` and `v1.3` exist only in the
repository where they were made, so `doc/releases.rst` names each release
by commit. The figures below come from runs F8 and R6 (releases 1.3 and
1.2) and F6 (release 1.1), as each column says.

| target | limit | release 1.3, ECO (runs F8, R6) | release 1.2 (runs F7, F8) |
|---|---|---|---|
| clock | 1.0 ns at SS 0.63 V 100 C | setup slack +35.6 ps (`func`, SS), hold +8.5 ps (FF, both modes) | +36.7 ps, +8.5 ps |
| insertion delay, skew | at most 350 ps, 80 ps | 308.7 ps, 50.7 ps (own check); sign-off 247.9 ps, 31.3 ps | the same |
| clock wire on M6 and M7 above the leaf level | at least 90% | 97.6% | 97.6% |
| padding on cells with six or more signal pins | one site each side | 7,603 cells, none short | the same |
| reserved M6 and M7 tracks | empty | 0 of 75,630 shapes on them | the same |
| SLVT share | at most 28% | 3.3% | 3.3% |
| static IR drop | 2% per rail | 0.91% | 0.91% |
| cells added, removed, moved, resized | 0 each (metal only) | 0, 0, 0, 0 | n/a |
| nets rerouted | at most those the patch connects (48) | 48 | n/a |
| layers changed | metal and vias from M1 to M5 | M1, V1, M2, V2, M3, V3, M4, V4, M5 (44 layers compared) | none (equal to the committed digest) |
| spares used | n/a | 21 of 848: 2 AO22x1, 7 INVx2, 6 NAND2x1, 5 NOR2x1, 1 OAI21x1, in groups 8 (7), 11 (7), 41 (2) and 52 (5) | none |
| changed paths, worst | at least 0 | setup +37.4 ps routed, +8.4 ps switching case; hold +24.9 ps routed, +21.2 ps hold case | n/a |
| reach of the complete groups left | none after a change | 49 groups, every site within 41.28 um | 23.19 um (limit 25 um) |
| processor wait at the head of its queue | at most 10 cycles | 10, with ring writes at any time (bench run `test=ring_window`) | 10, with the rule on ring writes |
| bank accesses per cycle, mesh flits, load latency, flit crossing | 6, 1, 5, 3 | 6.0, 1.0, 5, 3 | the same |
| DRC, routing, LVS | no marker | 0, 0, pass | the same |
| coverage, mutants | 90% lines and branches, 85% and 70% | 100%, 100%, 96.7%, 95% (patched copy) | 100%, 100%, 96.7%, 95% |
| size | about 35,000 placed instances; ceiling 70,000 cells | 35,285 at detailed placement, 39,670 routed with the 848 spares | the same |

With a minimum-width wire of the array on every reserved track (the loaded
view, `make array_wire_report`; release 1.0 in run L1, 1.1 in run F6, 1.2
in runs F7 and F8, 1.3 in runs F8 and R6):

| target | limit | release 1.0 | release 1.1 | release 1.2 | release 1.3 |
|---|---|---|---|---|---|
| setup, SS, `func`, array wires switching against the tile | at least 0 | -218.0 ps | -3.4 ps, missed (listed) | +2.4 ps | **+3.7 ps** |
| setup, SS, `shift`, switching | at least 0 | +4,079.9 ps | +3,928.2 ps | +4,060.8 ps | +4,061.7 ps |
| hold, FF, both modes, bare and hold case | at least 0 | +6.5 ps, -36.9 ps | +8.1 ps, +5.7 ps | +6.1 ps, +2.0 ps | +6.1 ps, +2.0 ps |
| seam hold allowance, hold case | at least 5% of both insertions plus 8 ps | 19.9 ps short | 15.2 ps to spare | 16.6 ps to spare | 16.6 ps to spare |
| clk insertion and skew, couplings twice | at most 350 ps, 80 ps | 335.2 ps, 49.3 ps | 335.2 ps, 53.2 ps | 325.4 ps, 53.1 ps | 325.4 ps, 53.1 ps |

What is closed: the specification, interface, integration and review
documents, the two protocol models, the RTL of release 1.2 (frozen) and
release 1.3's change as a patch on it, the self-checking testbench (eleven
runs, equal to the locked bench, and twelve on the patched copy), the flow
from synthesis to GDS with scan and spare cells, the metal-only ECO flow
(`flow/eco.tcl`, `flow/eco_patch.py`), the clock trees with the clk port
buffer and the clock shields, the manufacturability rules, array pin
access, the timing exceptions, the hand-off views of both releases (the
spare list of 1.3 marks the used spares), both sign-off configurations, the
project's own checks on both layouts, and every target of the loaded view
on both.

What remains open or weak:

- A ring write is refused whenever a route into the local port is
  enabled, also with no frame in flight, which release 1.2's software rule
  allowed; moving the ring needs the routes disabled (interface document,
  section Moving the receive ring; review row F3). The window also refuses
  the write in the cycle a frame's last word is written, one cycle more
  than the bound needs.
- The patch is found greedily, mend by mend, and proved correct, not
  minimal: 21 spares. Two nets that tapped would have missed the switching
  case (trial T7c) are excluded by a list in `flow/eco.mk`, set from that
  trial's report rather than found by the flow.
- ECO wires keep a free track beside every clock wire on M1 to M5 but
  within 0.3 um of a pin the patch connects and beside clock shapes under
  0.5 um (review row E4).
- After 1.3, the complete groups left reach every site within 41.28 um
  (23.19 um before); the register file's neighbourhood has the fewest
  spares left (integration notes, section Metal changes).
- The loaded view's clock spread doubled against 1.1 (median 9.2 ps,
  largest 26.9 ps, run F7), in 1.2 and 1.3 alike. The first repair after
  detailed routing does not hold the clock, and its rerouting moves the
  upper wires of 114 clock nets away from their shields (79 in 1.1); the
  later re-shielding leaves 799 pieces out for want of a strap. Every clock
  target is still met, but the hold case has 2.0 ps left (1.1: 5.7 ps).
  Holding the clock in that repair is the fix; it changes the base layers
  (design review, row K1).
- The hold repair stage pads every end to 8 ps at the bare fast corner
  (2,353 buffers in run T6), since the hold case is not timed inside the
  repair session (design review, row Q1).
- The port delays refer to a register picked again in each session; no
  register is named in the constraints (row Q3). On the ECO's layout the
  choice moved the worst setup slack by 1.1 ps (run F8).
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

`make eco_handoff` builds the same views of release 1.3 into
`build/eco/handoff/` from the ECO's layout. Its `spares.tsv`, committed as
`doc/spares_1.3.tsv`, has a last column that marks each spare `used` or
`free`, and its pin order equals `doc/pin_order.tsv`.

## Use

The tools the project needs are the installed `signoff` command, which is the
project's sign-off, and the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, together with OpenROAD, KLayout,
Verilator, the open formal tools (sby, Yosys) and the ASAP7 kit as
installed.

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs: design rules, bench, coverage and mutants (of release 1.2 and of release 1.3's patched copy), the flow through detailed placement, equivalence of the placed netlist with the RTL, constraints and taps on it, the floorplan and scan check, and the proofs of the surviving mutants |
| `make bench` | the eleven bench runs on the RTL |
| `make place` | synthesis and the layout stages to detailed placement, with a picture |
| `make gds` | the whole flow to the routed database and the GDS |
| `make handoff` | the hand-off views, the check of the abstract and the pin order compare |
| `make signoff` | release 1.2's flow to GDS, its hand-off views, sign-off and own checks, then release 1.3's ECO, its hand-off views, sign-off and own checks (`SIGNOFF_FLAGS=--release` for a release) |
| `make own_checks` | clock insertion and skew, clock layers, padding and reserved tracks, SLVT share, placement figures, scan shift, unknown outputs, the seam's hold allowance, the reach of the timing exceptions, both parts of the loaded view, and the spare report |
| `make clock_structure` | the clock tree as built, with insertion at the port registers of each edge |
| `make mutant_proofs` | unit proofs of the two surviving mutants |
| `make spare_report` | the spare cells of the routed design: groups, LOCKED and dont_touch, ties and open outputs by cell type, spare flip-flops on their chains, and the reach round the macros (at most 25 um) |
| `make array_wire_report` | the loaded view: a stand-in wire as a net of its own on every reserved track, its geometry and rule check (`array_wire_geometry`), and every timing case with the couplings counted none, once and twice against the targets (`array_wire_timing`) |
| `make model` | the two protocol models (needs the `rumur` package; outside CI) |
| `make eco_src` | release 1.3's patches applied to a copy of the RTL, bench and model in `build/eco/src`, with the random cases made by the patched model |
| `make eco_function` | design rules, bench, coverage and mutants of the patched copy (in CI) |
| `make eco` | release 1.3's ECO on release 1.2's routed database: the patched copy synthesized, the patch derived and mapped onto spares, the changed nets routed with every other wire held |
| `make eco_gds` | the ECO's GDS and pictures, the used spares marked in `final_spares.png` |
| `make eco_own_checks` | every own check on the ECO's layout, the spare report against the ECO's list, the changed paths in every view and the layers the ECO changed |
| `make gds_layers` | release 1.2's rebuilt GDS against the committed per-layer digest |

Build outputs go to `build/`. The documents are in `doc/` (specification,
interface, integration notes, design review and releases), the run records
in `runs/`.
