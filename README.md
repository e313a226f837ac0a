# dmr_node: data-memory router node

`dmr_node` is one tile of the baseband array's 4x4 mesh. It holds 16 KB of
sample memory in eight 256x64 SRAM banks, serves the four processors around
it through a 6x8 bank crossbar, and relays packets to its four neighbours
through a five-port wormhole router with persistent routes. A DMA engine
moves blocks between the banks and the router's local port, and an APB slave
gives software its registers. The block is built flat on ASAP7 from one RTL
at three levels: `dmr_node` at 1.0 GHz, `dmr_node_1100` at 1.1 GHz
(909 ps), both at the slow corner and 166.40 um square, and the compact
derivative `dmr_node_compact` at 1.0 GHz in a square of 157.44 um.

<img src="doc/images/routed_dmr_node.png" width="300" alt="routed layout of dmr_node"> <img src="doc/images/routed_dmr_node_1100.png" width="300" alt="routed layout of dmr_node_1100"> <img src="doc/images/routed_dmr_node_compact.png" width="284" alt="routed layout of dmr_node_compact">

The pictures show the three routed layouts at this commit, `dmr_node`
(left), `dmr_node_1100` (middle) and `dmr_node_compact` (right), each the
flow's layout picture of run F12, scaled to 600, 600 and 568 pixels so
that all three stand at the same scale. `doc/images/spares_2.0.png` marks
every spare group on release 2.0's layout; the spares keep those places.

## Status

**Release 2.3 is commit 559bb36, recorded by run F12. Run R9 signs off
`dmr_node` at the release bars (SIGNOFF PASS, 31 checks, 16 planted faults
caught); `dmr_node_1100` and `dmr_node_compact` are not yet signed off at
the release bars at this commit.** Its three levels are built from one RTL
and one flow: `dmr_node` and `dmr_node_1100` at 166.40 um, and the compact
derivative `dmr_node_compact` at 157.44 um (specification, section Compact
derivative). `make signoff` builds the three layouts side by side from
synthesis and then, for each level, its hand-off views, the sign-off
command, every own check and the metal-change flow with no patch. In run
F12 every step passed on every level (SIGNOFF PASS for all three, 29
checks each; the faults and record checks are left to a release run). Run
R9 ran in F12's clone on the same GDS and DEF (`dmr_node` `695163fd...`
and `fa0fee80...`, `dmr_node_1100` `b823ffdf...` and `590a5d7b...`,
`dmr_node_compact` `6e7a86a1...` and `56728390...`, SHA-256), not from a
clean checkout. Its first attempt, at 99806d0, passed every check on
`dmr_node` and `dmr_node_1100` but the planted faults, whose fault
`clock_wire_moved` lacked the fourth round's DEF in its copy (fixed in
559bb36), together with every own check and the ECO checks of both; the
grade's and the derivative's sign-off at the release bars at 559bb36 did
not finish (memory, with three side by side). Run records:
`runs/f11_record_candidate.rst`, `runs/f12_record.rst` and
`runs/r9_release.rst`.

**What changed from release 2.1:**

- A transmit head takes the node's coordinates from NODE as it enters the
  DMA output register, not when its slot is queued, so every head carries
  the coordinates in force when it is sent (interface document, section
  Transmit descriptors). Before, a block pushed while the router was
  disabled had its first head built before a later NODE write. The
  bench's run `test=dma` opens with that case and failed on the earlier
  RTL at the first head.
- The flow repairs hold in four rounds after the shields, not three. In
  run F11, the third round's own routing took the loaded view's switching
  setup of the 1.0 GHz layout to -7.3 ps, which no later round repaired
  (design review, row G1); a fourth round met it at +13.4 ps.
- Every level's layout is built again from synthesis, so its clock tree,
  repairs and spare nets are new; pins, pin order, outline, power grid and
  spare places are unchanged. The per-layer GDS digest of each level is
  committed as `doc/gds_layers_<level>.tsv`, the spare lists as
  `doc/spares.tsv`, `doc/spares_1100.tsv` and `doc/spares_compact.tsv`.
- The documents state what was missing or unclear about the first APB
  accesses after a `pclk` reset, when the transmit channel takes the next
  descriptor, the sideband through the router, the start of the initial
  credits, the cycle of a command pulse against a status push or an
  OVERFLOW drop, LATCHED during a discard, `pclk` between accesses, and
  the end of step 3 of moving the receive ring; and the sign-off
  configurations give the true reason for the request holding registers'
  crossing.

**Earlier releases.** Release 2.1 (commit 6e10b72, run R8) added the
1.1 GHz grade; release 2.0 (commit 8584cc6, run R7) was an all-layer
revision with the refusal of ring writes in the RTL, the held repairs
after the clock shields and the spare groups of today; release 1.3
(commit c297948, run R6) was a metal-only change on release 1.2 (commit
bff1fd1, run R5); releases 1.1 (1f01e8a, run R3) and 1.0 (256826f, run R2)
came before. Release 2.2 was the compact derivative's plan: its side was
chosen by trial (run T10), and the settings at this commit hold 157.44 um,
where trials T10o and T10s closed every target checked. Trial T10t closed
every target of the checks run on it at 153.60 um, the smallest side, with
three settings more; the derivative was not moved there, so its side is
still open. Each release stays buildable from its commit with `make
signoff` (`doc/releases.rst`); the tags exist only in the repository
where they were made. From release 2.0 the locked bench is 2.0's, so the
lock check of an earlier commit compares that commit's bench with 2.0's
and differs. The bench, gate simulation and mutants run at 1.0 ns for
every level, and only the grade's power workload runs at its clock: the
bench's ring tests plan their APB accesses from a fixed ratio of ten `clk`
cycles per `pclk` cycle (specification, section Speed grades).

Figures of the three levels are those of run F12 (clean clone of commit
2aabcf3, `make signoff SIGNOFF_FLAGS=--record`), whose `dmr_node` layout
run R9 signed off again at the release bars; release 2.0's are those of
runs F9 and R7, for comparison.

| target | limit | `dmr_node` (F12) | `dmr_node_1100` (F12) | `dmr_node_compact` (F12) | release 2.0 (F9, R7) |
|---|---|---|---|---|---|
| clock | 1.0 ns at SS 0.63 V 100 C (grade: 0.909 ns) | setup +34.5 ps (`func`, SS), hold +4.1 ps (FF, both modes) | +31.6 ps, +5.0 ps | +34.9 ps, +4.9 ps | +39.3 ps, +4.2 ps |
| insertion delay, skew | at most 350 ps, 80 ps | 310.0 ps, 40.1 ps (own check); sign-off 258.06 ps, 26.79 ps | 320.9 ps, 66.5 ps; 246.74 ps, 40.19 ps | 315.6 ps, 51.0 ps; 255.77 ps, 32.92 ps | 306.8 ps, 52.0 ps; 250.35 ps, 34.49 ps |
| clock wire on M6 and M7 above the leaf level | at least 90% | 98.0% | 98.0% | 98.0% | 97.9% |
| upper clock wires after the shields | unchanged | 0 of 88 nets changed | 0 of 90 nets changed | 0 of 118 nets changed | 0 of 109 nets changed |
| padding on cells with six or more signal pins | one site each side | 7,596 cells, none short | 7,567 cells, none short | 7,607 cells, none short | 7,813 cells, none short |
| reserved M6 and M7 tracks | empty | 0 of 72,628 shapes on them | 0 of 87,116 | 0 of 85,400 | 0 of 87,173 |
| SLVT share | at most 28% | 1.8% | 6.8% | 1.6% | 5.2% |
| static IR drop | 2% per rail | 0.90% | 0.99% | 0.87% | 0.89% |
| hold buffers in the routed design | at most 1,176 (2.0's bound) | 665 | 914 (reported) | 802 (reported) | 1,124 |
| cell area, spares included | below 7,622.32 um² | 7,215.67 um² | 7,350.62 um² (reported) | 7,246.49 um² (reported) | 7,359.66 um² |
| power, workload at TT | below 64.64 mW (compact: 64.08 mW) | 63.08 mW | 69.56 mW at 910 ps (reported); energy 268.91 nJ against at most 269.1 nJ | 63.45 mW | 64.08 mW |
| spares | n/a | 958 in 53 groups, 4 of them `pclk` flip-flops | the same | the same | the same |
| spare reach | 25 um | 22.92 um to every type; `pclk` flip-flops at most 29.30 um from a `pclk` register (no limit) | 22.92 um; 31.43 um | 24.81 um; 27.16 um | 22.92 um; 36.05 um |
| ECO with no patch on the routed layout | no change | no cell or net changed, 44 of 44 layers equal to the level's digest | the same | the same | the same, against 2.0's digest |
| processor wait at the head of its queue | at most 10 cycles | 10 with ring writes at any time (bench), 7 on the workload | the same (bench at 1.0 ns) | the same | 10 |
| bank accesses per cycle, mesh flits, load latency, flit crossing | 6, 1, 5, 3 | 6, 1, 5, 3 | the same (bench at 1.0 ns) | the same | the same |
| DRC, routing, LVS | no marker | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass |
| coverage, mutants | 90% lines and branches, 85% and 70% | 100%, 100%, 100%, 95% | 100%, 100%, 96.7%, 95% | 100%, 100%, 100%, 95% | 100%, 100%, 100%, 95% |
| size | about 35,000 placed instances; ceiling 70,000 cells | 35,240 at detailed placement, 36,197 routed with the 958 spares | 35,326, 37,608 | 34,970, 36,280 | 35,800, 37,709 |
| die area | 27,689 um² (compact: at most 24,920 um²) | 27,689 um² (166.40 um) | 27,689 um² | 24,787 um² (157.44 um) | 27,689 um² |

With a minimum-width wire of the array on every reserved track (the loaded
view, `make array_wire_report`; the three levels in run F12, the grade
timed at 909 ps; release 2.0 in runs F9 and R7, release 2.1's grade in
runs F10 and R8; releases 1.0 to 1.3 in their run records):

| target | limit | `dmr_node` | `dmr_node_1100` | `dmr_node_compact` | release 2.0 | release 2.1, grade |
|---|---|---|---|---|---|---|
| setup, SS, `func`, array wires switching against the tile | at least 0 | +13.4 ps | +4.9 ps | +10.4 ps | +10.9 ps | +8.1 ps |
| setup, SS, `shift`, switching | at least 0 | +4,104.7 ps | +4,113.0 ps | +4,020.0 ps | +4,019.7 ps | +4,139.8 ps |
| hold, FF, both modes, bare and hold case | at least 0 | +4.1 ps, +2.8 ps | +4.3 ps, +3.1 ps | +4.8 ps, +3.1 ps | +3.6 ps, +3.0 ps | +3.9 ps, +0.8 ps |
| seam hold allowance, hold case | at least 5% of both insertions plus 8 ps | 23.3 ps to spare | 21.9 ps to spare | 22.9 ps to spare | 22.4 ps to spare | 12.1 ps to spare |
| clk insertion and skew, couplings twice | at most 350 ps, 80 ps | 322.5 ps, 40.6 ps | 341.7 ps, 70.3 ps | 328.5 ps, 51.4 ps | 319.2 ps, 52.6 ps | 302.3 ps, 49.5 ps |
| clk skew, latest twice to earliest none | at most 80 ps | 45.0 ps | 75.9 ps | 57.0 ps | 59.3 ps | in run F10 |
| clk spread, twice less none, median and largest | at most 4.4 ps, 14.2 ps (release 1.1) | 4.3 ps, 17.2 ps, largest missed (listed) | 6.3 ps, 22.7 ps, both missed (listed) | 4.7 ps, 17.8 ps, both missed (listed) | 5.5 ps, 16.5 ps (listed) | 4.3 ps, 18.8 ps (listed) |

What is closed: the specification, interface, integration and review
documents, the two protocol models, the RTL with the refusal of ring
writes and the transmit head's coordinates taken as it is sent, the
self-checking testbench (twelve runs, equal to the locked bench), the flow
from synthesis to GDS with scan, spare cells, the clock shields and the
four held repair rounds after them, the metal-change flow with no patch on
every level, the clock trees with the clk port buffer, the
manufacturability rules, array pin access, the timing exceptions, the
hand-off views, the sign-off configurations, the project's own checks, and
every target of the loaded view but the clock spread.

What remains open or weak:

- `dmr_node_1100` and `dmr_node_compact` are not signed off at the release
  bars at this commit (run R9): the next step is `make signoff
  SIGNOFF_FLAGS=--release` from a clean checkout, one level's sign-off at a
  time on this machine's memory.

- The compact derivative's side: the settings hold 157.44 um, where this
  commit's layout passes sign-off and every own check; trial T10t closed
  every target checked at 153.60 um with three settings more (the hold
  rounds' setup repair without buffering, the scan enable tree in their
  electrical repair and a 5 ps hold margin), and 154.88 um missed the
  loaded view by under 2 ps (T10q, T10u). The derivative's integration
  figures per edge and its timing-model latencies in the integration
  notes are trial T10s's, from before this commit's RTL change.
- The grade's energy on the workload, 268.91 nJ (run F12), is 0.19 nJ
  under its bound of 269.1 nJ. Most of it is the SRAMs' power from their
  Liberty, an estimate of the abstract model, and the run at 910 ps takes
  4,248 cycles where the 1.0 ns run takes 4,078, since the APB side keeps
  its 10 ns clock. The grade's loaded-view insertion (341.7 ps) and skew
  from latest twice to earliest none (75.9 ps) are within 9 ps and 5 ps of
  their limits.
- The bench's ring tests cannot run at the grade's clock (fixed ratio of
  `clk` to `pclk` cycles), so the grade's function checks run at 1.0 ns.
- A seam between tiles of two levels was not timed; an array uses one
  level throughout.
- The loaded view's clock spread (couplings twice less none, SS) misses
  release 1.1's 4.4 ps and 14.2 ps at its largest on every level, and its
  median in the 1.1 GHz grade and the compact derivative (run F12: 4.3 ps
  and 17.2 ps at 1.0 GHz, 6.3 ps and 22.7 ps in the grade, 4.7 ps and
  17.8 ps in the derivative); it is listed in `signoff/pending`
  (`array_wire_clock_spread`). No upper clock wire moves after the shields,
  so the spread is that of the tree as routed. Three attempts on release
  2.0 missed it: holding the clock through every repair, the tree's upper
  nets routed first (5.2 ps median at that checkpoint in trial T8d), and
  the tracks beside the reserved ones blocked during routing (388 shorts
  on M6 and M7; on M7 alone 3.1 ps median but a skew of 96.5 ps against
  80 ps). Every other clock target of the loaded view is met.
- The hold margin after the shields (3 ps) covers the median movement of
  the ends that a round's routing moves (0.0 ps to 1.4 ps), not the worst
  (up to 15.0 ps in run F12). The flow runs a fixed four rounds and relies
  on the own checks and sign-off on the finished layout to catch an end
  that the last round's routing took below zero (design review, row G1);
  run F11 shows that this can happen after the last round.
- The port delays of the repairs after the shields are written once and
  keep that session's reference pin through every round (row G7).
- Not built: a per-stage check that fails on a signal net left as special
  wiring, a per-stage spread report, layer use per stage, and the hold
  buffer count on release 1.2's layout (rows G2, G4, G6, G8).
- A ring write is refused whenever a route into the local port is
  enabled, also with no frame in flight, which release 1.2's software rule
  allowed; moving the ring needs the routes disabled (interface document,
  section Moving the receive ring). The window also refuses the write in
  the cycle a frame's last word is written, one cycle more than the bound
  needs.
- Some `pclk` registers are more than 25 um from a `pclk` spare
  flip-flop (at most 29.30 um, 31.43 um and 27.16 um on the three levels, run F12), which the spare report gives without a limit.
- The ECO flow's patch is found greedily and proved correct, not minimal;
  no patch has been run on release 2.0 or later.
- The loaded view counts each coupling none, once or twice. It does not
  model an array edge faster than the tile's own, nor the noise that a
  switching array wire puts on a quiet tile net (design review V1).
- The two mutants that can survive sign-off's check are proved equivalent
  at unit level with the open formal tools (`make mutant_proofs`); the
  equivalence tool stayed undecided on them (run M1).
- The timing models are of the bare tile and include the constraints'
  derates. The kit has one RC model, so one SPEF serves both corners. The
  abstract carries no antenna data, and no array-level router has reached
  the pins yet.
- At the fast corner the flow's timer skips a few XOR/XNOR arcs that the FF
  library lacks; sign-off times them itself.
- The integration notes' tables per edge, seam and timing-model latencies
  are release 2.0's (run F9) and were not measured again on this commit's
  layouts; run record F12 gives their main figures.

## Hand-off views

`make handoff` builds these into `build/handoff/` from the routed design
and lists them with their sizes in `manifest.txt`; `make GRADE=1100
handoff` builds the 1.1 GHz grade's into `build/dmr_node_1100/handoff/`,
with its spare list committed as `doc/spares_1100.tsv`, and `make
DERIVATIVE=compact handoff` the compact derivative's into
`build/dmr_node_compact/handoff/`, with its pin order and spare list
committed as `doc/pin_order_compact.tsv` and `doc/spares_compact.tsv`. The integration notes
(`doc/integration.rst`) describe each.

| view | file |
|---|---|
| GDS, as sign-off reads it | `dmr_node.gds` |
| abstract LEF, reserved tracks as the only openings on M6 and M7 | `dmr_node.lef` |
| routed netlist, without and with supplies | `dmr_node.v`, `dmr_node.pg.v` |
| parasitics (the kit's one RC model) | `dmr_node.spef` |
| flat constraints per mode | `dmr_node_func.sdc`, `dmr_node_shift.sdc` |
| timing models of mode `func`, slow and fast corner | `dmr_node_slow.lib`, `dmr_node_fast.lib` |
| timing models of mode `shift`, slow and fast corner | `dmr_node_shift_slow.lib`, `dmr_node_shift_fast.lib` |
| pin order with each array pin's reserved track | `pin_order.tsv`, committed as `doc/pin_order.tsv` |
| spare cells with group, position and the net on each input | `spares.tsv`, committed as `doc/spares.tsv` |

The GDS digest of each level's layout at this commit, one line per layer,
is committed as `doc/gds_layers_dmr_node.tsv`,
`doc/gds_layers_dmr_node_1100.tsv` and `doc/gds_layers_dmr_node_compact.tsv`;
`make gds_layers_digest` writes the level's own from its routed GDS. `make eco_handoff` builds the same views from an ECO's layout
into `build/eco/handoff/`.

## Use

The tools the project needs are the installed `signoff` command, which is the
project's sign-off, and the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, together with OpenROAD, KLayout,
Verilator, the open formal tools (sby, Yosys) and the ASAP7 kit as
installed. The constraints source the sign-off command's SDC helper
(`sdc.tcl`, which gives the mean-arrival reference of the port delays) at
the path where the command is installed, so synthesis, the layout flow and
every timing session need that installation.

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs: design rules, bench, coverage and mutants, the flow through detailed placement, equivalence of the placed netlist with the RTL, constraints and taps on it, the floorplan and scan check, the 1.1 GHz grade's constraints on its synthesized netlist (`make early_synth GRADE=1100`), the compact derivative's floorplan check and its constraints and taps at detailed placement, and the proofs of the surviving mutants |
| `GRADE=1100` | any target below for the 1.1 GHz grade (909 ps, level `dmr_node_1100`), built into `build/dmr_node_1100/`; the default is the 1.0 GHz grade in `build/` |
| `DERIVATIVE=compact` | any target below for the compact derivative (level `dmr_node_compact`), built into `build/dmr_node_compact/` from `dmr_node`'s netlist with the settings of `flow/compact.tcl` |
| `make bench` | the twelve bench runs on the RTL |
| `make place` | synthesis and the layout stages to detailed placement, with a picture |
| `make gds` | the whole flow to the routed database and the GDS |
| `make handoff` | the hand-off views, the check of the abstract and the pin order compare |
| `make signoff` | all three levels: their layouts side by side at the flow's 12 threads, then for each the hand-off views, sign-off, every own check (for the grade also the abstract and pin order against the 1.0 GHz grade's), and the ECO flow with no patch on the routed layout with its checks (`SIGNOFF_FLAGS=--release` for a release) |
| `make own_checks` | clock insertion and skew, clock shapes and shields, the repair report, clock layers, padding and reserved tracks, SLVT share, placement figures, scan shift, unknown outputs, the seam's hold allowance, the reach of the timing exceptions, both parts of the loaded view, the port reference pins, and the spare report |
| `make clock_structure` | the clock tree as built, with insertion at the port registers of each edge |
| `make clock_shapes` | the wires, vias and drivers of the clock nets above the leaf level in every database after the shields, against the checkpoint where the shields are laid; fails on any change |
| `make clock_shields` | the shield pieces that each stage added, and those it left out with their cause |
| `make repair_report` | each repair after the shields: hold buffers added, worst bare and hold-case hold before and after, movement of the ends near the margin, nets routed, and the hold buffers of the routed design |
| `make port_reference` | the register pin that the port delays count from and its distance from the mean clock arrival, in the bare view at SS and FF and the loaded view's switching and hold cases (`port_reference_signoff` gives the same from the last sign-off run) |
| `make mutant_proofs` | unit proofs of the two mutants that can survive sign-off's check |
| `make spare_report` | the spare cells of the routed design: groups, LOCKED and dont_touch, ties and open outputs by cell type, spare flip-flops on their chains, the reach of every type round the macros (at most 25 um), and the `pclk` flip-flops' reach from the `pclk` registers |
| `make array_wire_report` | the loaded view: a stand-in wire as a net of its own on every reserved track, its geometry and rule check (`array_wire_geometry`), and every timing case with the couplings counted none, once and twice against the targets (`array_wire_timing`) |
| `make model` | the two protocol models (needs the `rumur` package; outside CI) |
| `make eco` | a metal-only ECO on the routed database given by `ECO_START`: the copy with `ECO_PATCHES` applied is synthesized, the patch derived and mapped onto spares away from the nets in `ECO_UNTAPPED`, and the changed nets routed with every other wire held |
| `make eco_gds` | the ECO's GDS and pictures, the used spares marked in `final_spares.png` |
| `make eco_checks` | the ECO's layout against its start (every component, pin and net equal, or with a patch all but the nets of its list) and its GDS layers against the level's committed digest (every layer equal, or with a patch changes only in the metal and via layers from M1 to M5) |
| `make gds_layers_digest` | the per-layer digest of the routed GDS, written to the level's committed digest |
| `make abstract_compare` | with `GRADE=1100`, the grade's abstract and pin order against the 1.0 GHz grade's built views |

Build outputs go to `build/`. The documents are in `doc/` (specification,
interface, integration notes, design review and releases), the run records
in `runs/`.

