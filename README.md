# dmr_node: data-memory router node

`dmr_node` is one tile of the baseband array's 4x4 mesh. It holds 16 KB of
sample memory in eight 256x64 SRAM banks, serves the four processors around
it through a 6x8 bank crossbar, and relays packets to its four neighbours
through a five-port wormhole router with persistent routes. A DMA engine
moves blocks between the banks and the router's local port, and an APB slave
gives software its registers. The block is built flat on ASAP7 in two speed
grades from one RTL: `dmr_node` at 1.0 GHz and `dmr_node_1100` at 1.1 GHz
(909 ps), both at the slow corner.

<img src="doc/images/routed_2.0.png" width="300" alt="routed layout of release 2.0"> <img src="doc/images/routed_2.1_1100.png" width="300" alt="routed layout of the 1.1 GHz grade"> <img src="doc/images/routed_2.2_compact_t10s.png" width="284" alt="routed layout of the compact derivative, trial T10s">

The pictures show the routed designs of release 2.0 (left) and of the
1.1 GHz grade (right, release 2.1), each the flow's layout picture scaled to
600 pixels; `doc/images/spares_2.0.png` marks every spare group on the
first. The third is the compact derivative's trial T10s at 157.44 um
(release 2.2 in progress, not signed off), scaled to 568 pixels so that
all three stand at the same scale. Release 2.0 closes at +39.3 ps of setup at SS and +4.2 ps of hold
at FF in both modes (runs F9 and R7). The 1.1 GHz grade of release 2.1 closes
at 909 ps with +26.3 ps of setup and +4.2 ps of hold, 268.75 nJ on the
workload against 269.1 nJ, and every target of the loaded view but the
clock spread's largest figure (runs F10 and R8).

## Status

**Release 2.2, a compact derivative (level `dmr_node_compact`), is in
progress: its side is chosen by trial, and it is not yet recorded or
signed off.** It is release 2.0's function in a square of at most
24,920 um², built by `make DERIVATIVE=compact` into
`build/dmr_node_compact` from `dmr_node`'s netlist with the settings of
`flow/compact.tcl` (specification, section Compact derivative). `make
signoff` builds and signs off all three levels. Of the sides tried (run
T10, `runs/t10_compact_trials.rst`), 157.44 um (24,787 um²) is the first
at which every target of the trials closed (trials T10o and T10s: every
sign-off check run and every own check passed, power 63.76 mW in both
against 64.08 mW, the clock spread pending as for 2.0); the
settings file holds it, and its pin order, spare list and per-layer
digest are committed from trial T10s. At 153.60 um, the smallest side,
trial T10t closed every target of the checks run on it (own checks,
slack, electrical, power 64.02 mW, IR drop 0.93%, routing, DRC, LVS and
clocks) with three settings more than the file holds (the hold
rounds' setup repair without buffering, the scan enable tree in their
electrical repair, and a 5 ps hold margin after routing), and the
same settings at 154.88 um (T10u) missed the loaded view's switching
setup by 1.7 ps and hold case by 0.5 ps. Since the release takes the
smallest side at which every target closes, 153.60 um with T10t's
settings is the next layout to record; the settings file still holds
157.44 um at this commit. The figures
of the derivative in the tables below are trial T10s's, built by the
flow of commit 25a5cae with the settings committed at 3a8d680, not a
release's. The layouts of `dmr_node` and `dmr_node_1100` were rebuilt
with the flow of commit 0bbe8da (the 1.0 GHz layout's shield ties
computed again by that commit's rule at every stage, and equal), byte
for byte those of release 2.1 (GDS `bdfcb84e...` and `bbf18028...`); they were not rebuilt after the later
flow changes, each of which is a setting off by default or acts only
where a stage of theirs has no such case (checked on their stage
databases), so the record run is the next to show them.

**Release 2.1 is commit 6e10b72, signed off by run R8 (SIGNOFF PASS at
the release bars for both `dmr_node` and `dmr_node_1100`, every planted
fault caught, every own check passed on both layouts) and recorded by run
F10.** It adds the 1.1 GHz grade of release 2.0: the same RTL, bench,
model, floorplan, pins, power grid, spare groups and clock method with the
tree builder's settings, closed at 909 ps by the same scripts with `make
GRADE=1100`. The tree is each layout's own: the grade's has 70 nets above
the leaf level against 109 and reaches the port registers about 12 ps
earlier (run F10). Its one
setting of its own repairs slew, capacitance and fanout in the hold
rounds after routing (`flow/grade_1100.tcl`). Its abstract and pin order
equal the 1.0 GHz grade's, so either tile drops into the same place. The
1.0 GHz layout at this commit is byte for byte release 2.0's. The bench,
gate simulation and mutants run at 1.0 ns for both grades, and only the
grade's power workload runs at its clock: the bench's ring tests plan
their APB accesses from a fixed ratio of ten `clk` cycles per `pclk`
cycle, and `test=ring_window` fails one cycle off its plan at 910 ps
(specification, section Speed grades). Figures of the grade in the tables
below are those of run F10, equal to trial T9b's. Run records:
`runs/t9_grade_trials.rst`, `runs/f10_release_candidate.rst` and
`runs/r8_release.rst`.

**Release 2.0 is commit 8584cc6, signed off by run R7 (SIGNOFF PASS at the
release bars, sixteen planted faults caught, every own check passed) and
recorded by run F9.** With the scripts of 2.1 at their default settings,
`make gds` rebuilds its layout byte for byte (run T9). The project's
pending list keeps one own item, the loaded view's clock spread (below),
for both grades. Release 2.0 is an all-layer revision.
Release 1.3's refusal of ring writes during a frame is now in the RTL,
bench and model, and the items that only new base layers could fix are
fixed at their causes:

- Every repair after the clock shields holds the clock, changes cells
  only, and routes the nets it changed with every other wire held, so no
  wire or via of the 109 clock nets above the leaf level changes after the
  shields are laid (specification, section Array wiring over the tile).
- Hold is repaired only at ends that miss the margin, in three rounds that
  bound the hold case in the session and route each round's buffers before
  the next: 1,124 hold buffers in the routed design, where release 1.2's
  hold stage alone added 2,353.
- The port delays keep their mean-arrival reference, and each run record
  gives the register that each view took and its distance from the mean.
- Each spare group gains an INVx4 and a BUFx4, and two groups carry two
  `pclk` scan flip-flops each on chain 7 (958 spares).
- The ECO flow takes its start, patches and nets not to tap as make
  variables, and `make signoff` runs it once with no patch on the routed
  layout against the committed per-layer digest of 2.0.
- The hand-off views gain timing models of mode `shift`.

Run records: `runs/t8_revision_trials.rst`,
`runs/f9_release_candidate.rst` and `runs/r7_release.rst`.

**Release 1.3** is commit c297948, signed off by run R6 on both of its
configurations: release 1.2 and a metal-only ECO on it that refuses the
ring writes. **Release 1.2** is commit bff1fd1, signed off by run R5.
**Release 1.1** is commit 1f01e8a, signed off by run R3 but for one listed
item (setup in the switching case, -3.4 ps). **Release 1.0** is commit
256826f, signed off by run R2 on the bare tile. Releases 1.0 to 1.3 stay
buildable from their commits with `make signoff` (1.2's layout was last
rebuilt for 1.3 in runs F8 and R6, 1.1's during the work on 1.2, and 1.0's
not since its release). From release 2.0 the
locked bench is 2.0's, so the lock check of an earlier commit compares
that commit's bench with 2.0's and differs. The tags `v1.0` to `v1.3`
exist only in the repository where they were made, so `doc/releases.rst`
names each release by commit.

| target | limit | release 2.0 (runs F9, R7) | 1.1 GHz grade, release 2.1 (runs F10, R8) | release 1.3, ECO (runs F8, R6) | compact derivative at 157.44 um, trial T10s (run T10, not signed off) |
|---|---|---|---|---| --- |
| clock | 1.0 ns at SS 0.63 V 100 C | setup slack +39.3 ps (`func`, SS), hold +4.2 ps (FF, both modes) | 0.909 ns: +26.3 ps, +4.2 ps | +35.6 ps, +8.5 ps | +42.4 ps (`func`, SS), +4.3 ps (FF, both modes) |
| insertion delay, skew | at most 350 ps, 80 ps | 306.8 ps, 52.0 ps (own check); sign-off 250.35 ps, 34.49 ps | 292.1 ps, 48.6 ps (own check); sign-off 234.97 ps, 24.04 ps | 308.7 ps, 50.7 ps; 247.9 ps, 31.3 ps | 293.2 ps, 53.1 ps (own check); sign-off 233.20 ps, 34.17 ps |
| clock wire on M6 and M7 above the leaf level | at least 90% | 97.9% | 98.0% | 97.6% | 98.0% |
| upper clock wires after the shields | unchanged | 0 of 109 nets changed | 0 of 70 nets changed | 114 nets rerouted (run F7) | 0 of 99 nets changed |
| padding on cells with six or more signal pins | one site each side | 7,813 cells, none short | 7,643 cells, none short | 7,603 cells, none short | 7,815 cells, none short |
| reserved M6 and M7 tracks | empty | 0 of 87,173 shapes on them | 0 of 80,151 shapes on them | 0 of 75,630 | 0 of 86,048 shapes on them |
| SLVT share | at most 28% | 5.2% | 8.2% | 3.3% | 2.2% |
| static IR drop | 2% per rail | 0.89% | 1.18% (3.3 mW per SRAM) | 0.91% | 1.04% |
| hold buffers in the routed design | at most 1,176 | 1,124 | 687 (reported, no limit at the grade) | 2,353 in the hold stage alone (run T6) | 1,138 (reported) |
| cell area, spares included | below 7,622.32 um² | 7,359.66 um² | 7,325.71 um² (reported) | 7,622.32 um² | 7,347.75 um² (reported) |
| power, workload at TT | below 64.64 mW | 64.0784 mW | 69.52 mW at 910 ps (reported); energy 268.75 nJ against at most 269.1 nJ | 64.6351 mW | at most 64.08 mW: 63.76 mW |
| spares | n/a | 958 in 53 groups, 4 of them `pclk` flip-flops | 958 in 53 groups, 4 of them `pclk` flip-flops | 848 in 53 groups | 958 in 53 groups, 4 of them `pclk` flip-flops |
| spare reach | 25 um | 22.92 um to every type; `pclk` flip-flops at most 36.05 um from a `pclk` register (no limit) | 22.92 um to every type; `pclk` flip-flops at most 28.73 um | 23.19 um to a complete group (release 1.2) | 24.81 um to every type; `pclk` flip-flops at most 42.28 um |
| ECO with no patch on the routed layout | no change | no cell or net changed, 44 of 44 layers equal to the digest | no cell or net changed, 44 of 44 layers equal to the grade's digest | n/a | not run on a trial; its digest is committed from T10s |
| processor wait at the head of its queue | at most 10 cycles | 10, with ring writes at any time | 10 (bench at 1.0 ns) | 10 | the bench and model are 2.0's (the same RTL); not run on the level since T10a (7 on the workload) |
| bank accesses per cycle, mesh flits, load latency, flit crossing | 6, 1, 5, 3 | 6, 1, 5, 3 | 6, 1, 5, 3 (bench at 1.0 ns) | the same | 6, 1, 5, 3 (T10a, the same RTL) |
| DRC, routing, LVS | no marker | 0, 0, pass | 0, 0, pass | the same | 0, 0, pass |
| coverage, mutants | 90% lines and branches, 85% and 70% | 100%, 100%, 100%, 95% | 100%, 100%, 100%, 95% | 100%, 100%, 96.7%, 95% (patched copy) | 100%, 100%, 96.7%, 95% (T10a, the same RTL and bench) |
| size | about 35,000 placed instances; ceiling 70,000 cells | 35,800 at detailed placement, 37,709 routed with the 958 spares | 35,681 at detailed placement, 37,347 routed | 35,285, 39,670 with the 848 spares | 35,724 at detailed placement, 37,920 routed with the 958 spares |
| die area | 27,689 um² (compact: at most 24,920 um²) | 27,689 um² (166.40 um) | 27,689 um² | 27,689 um² | 24,787 um² (157.44 um); trials at 23,593 um², 23,988 um² and 24,386 um² |

With a minimum-width wire of the array on every reserved track (the loaded
view, `make array_wire_report`; release 1.0 in run L1, 1.1 in run F6, 1.2
in runs F7 and F8, 1.3 in runs F8 and R6, 2.0 in runs F9 and R7, the
1.1 GHz grade in runs F10 and R8, timed at 909 ps; the compact
derivative's trials in run T10):

| target | limit | release 1.0 | release 1.1 | release 1.2 | release 1.3 | release 2.0  | 1.1 GHz grade | compact derivative at 157.44 um, trial T10s |
|---|---|---|---|---|---|---|---| --- |
| setup, SS, `func`, array wires switching against the tile | at least 0 | -218.0 ps | -3.4 ps, missed (listed) | +2.4 ps | +3.7 ps | **+10.9 ps**  | +8.1 ps | +21.8 ps |
| setup, SS, `shift`, switching | at least 0 | +4,079.9 ps | +3,928.2 ps | +4,060.8 ps | +4,061.7 ps | +4,019.7 ps  | +4,139.8 ps | +4,091.2 ps |
| hold, FF, both modes, bare and hold case | at least 0 | +6.5 ps, -36.9 ps | +8.1 ps, +5.7 ps | +6.1 ps, +2.0 ps | +6.1 ps, +2.0 ps | +3.6 ps, **+3.0 ps**  | +3.9 ps, +0.8 ps | +4.0 ps, +3.1 ps |
| seam hold allowance, hold case | at least 5% of both insertions plus 8 ps | 19.9 ps short | 15.2 ps to spare | 16.6 ps to spare | 16.6 ps to spare | **22.4 ps to spare**  | 12.1 ps to spare | 25.4 ps to spare |
| clk insertion and skew, couplings twice | at most 350 ps, 80 ps | 335.2 ps, 49.3 ps | 335.2 ps, 53.2 ps | 325.4 ps, 53.1 ps | 325.4 ps, 53.1 ps | 319.2 ps, 52.6 ps  | 302.3 ps, 49.5 ps | 305.7 ps, 56.2 ps |
| clk spread, twice less none, median and largest | at most 4.4 ps, 14.2 ps (release 1.1) | 77 ps median | 4.4 ps, 14.2 ps | 9.2 ps, 26.9 ps | 9.2 ps, 26.9 ps | 5.5 ps, 16.5 ps, missed (listed)  | 4.3 ps, 18.8 ps, largest missed (listed) | 4.4 ps, 19.5 ps, both over release 1.1's (pending) |

What is closed: the specification, interface, integration and review
documents, the two protocol models, the RTL with the refusal of ring
writes, the self-checking testbench (twelve runs, equal to the locked
bench), the flow from synthesis to GDS with scan, spare cells, the clock
shields and the held repairs after them, the metal-change flow on 2.0's
base, the clock trees with the clk port buffer, the manufacturability
rules, array pin access, the timing exceptions, the hand-off views, the
sign-off configuration, the project's own checks, and every target of the
loaded view but the clock spread.

What remains open or weak:

- Release 2.2's compact derivative is not recorded or signed off. Its
  settings hold 157.44 um, where every target of the checks run on trials
  T10o and T10s closed; `make signoff SIGNOFF_FLAGS=--record` from a clean
  checkout, and then the release run, have not been run, nor have the
  full sign-off, the bench, coverage, mutants, planted faults and the
  metal-change flow on the derivative's layout since trial T10a. The
  release takes the smallest side at which every target closes: trial
  T10t at 153.60 um closed every target of the checks run on it, so the
  settings are to move there before the record run; 154.88 um missed the
  loaded view's switching setup and hold case by under 2 ps (T10q,
  T10u). Power is the tightest target
  of the derivative (63.76 mW to 64.47 mW over the trials against
  64.08 mW). Its integration figures per edge and its timing-model
  latencies are not yet written into the integration notes.
- The grade's energy on the workload, 268.75 nJ, is 0.35 nJ under its
  bound of 269.1 nJ. Most of it is the SRAMs' power from their Liberty
  (51.2 of 69.52 mW), an estimate of the abstract model, and the run at
  910 ps takes 4,248 cycles where the 1.0 ns run takes 4,078, since the
  APB side keeps its 10 ns clock.
- The bench's ring tests cannot run at the grade's clock (fixed ratio of
  `clk` to `pclk` cycles), so the grade's function checks run at 1.0 ns.
- The grade's tree reaches its port registers about 12 ps earlier than
  the 1.0 GHz grade's; a seam between tiles of the two grades was not
  timed, and an array uses one grade throughout.
- The loaded view's clock spread (couplings twice less none, SS) is a
  median of 5.5 ps and at most 16.5 ps against release 1.1's 4.4 ps and
  14.2 ps (in the 1.1 GHz grade 4.3 ps and 18.8 ps), and is listed in `signoff/pending` (`array_wire_clock_spread`).
  No upper clock wire moves after the shields any more, so the spread is
  that of the tree as routed. Three attempts missed it: holding the clock
  through every repair (the spread equals the shield checkpoint's), the
  tree's upper nets routed first (5.2 ps median at that checkpoint in
  trial T8d), and the tracks beside the reserved ones blocked during
  routing (388 shorts on M6 and M7; on M7 alone 3.1 ps median but a skew
  of 96.5 ps against 80 ps). Every clock target of the loaded view is met
  with it (skew from latest twice to earliest none 59.3 ps, hold case
  +3.0 ps).
- The hold margin after the shields (3 ps) covers the median movement of
  the ends that a round's routing moves (0.0 ps), not the worst (up to
  12.5 ps). The flow runs a fixed three rounds and relies on the own
  checks and sign-off on the finished layout to catch an end that the last
  round's routing took below zero (design review, row G1).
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
- Three of the 78 `pclk` registers are more than 25 um from a `pclk`
  spare flip-flop (at most 36.05 um), which the spare report gives without
  a limit.
- The ECO flow's patch is found greedily and proved correct, not minimal.
- The loaded view counts each coupling none, once or twice. It does not
  model an array edge faster than the tile's own, nor the noise that a
  switching array wire puts on a quiet tile net (design review V1).
- The two mutants that can survive sign-off's check (one did in run F9)
  are proved equivalent at unit level with the open formal tools (`make
  mutant_proofs`); the equivalence tool stayed undecided on them (run M1).
- The timing models are of the bare tile and include the constraints'
  derates. The kit has one RC model, so one SPEF serves both corners. The
  abstract carries no antenna data, and no array-level router has reached
  the pins yet.
- At the fast corner the flow's timer skips a few XOR/XNOR arcs that the FF
  library lacks; sign-off times them itself.

## Hand-off views

`make handoff` builds these into `build/handoff/` from the routed design
and lists them with their sizes in `manifest.txt`; `make GRADE=1100
handoff` builds the 1.1 GHz grade's into `build/dmr_node_1100/handoff/`,
with its spare list committed as `doc/spares_1100.tsv`. The integration notes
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

The GDS digest of release 2.0, one line per layer, is committed as
`doc/gds_layers_2.0.tsv`, and the 1.1 GHz grade's as
`doc/gds_layers_2.1_1100.tsv`; `make gds_layers_digest` writes the
grade's own from its routed GDS. `make eco_handoff` builds the same views from an ECO's layout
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
| `make test` | the landing checks that CI runs: design rules, bench, coverage and mutants, the flow through detailed placement, equivalence of the placed netlist with the RTL, constraints and taps on it, the floorplan and scan check, the 1.1 GHz grade's constraints on its synthesized netlist (`make early_synth GRADE=1100`), and the proofs of the surviving mutants |
| `GRADE=1100` | any target below for the 1.1 GHz grade (909 ps, level `dmr_node_1100`), built into `build/dmr_node_1100/`; the default is the 1.0 GHz grade in `build/` |
| `make bench` | the twelve bench runs on the RTL |
| `make place` | synthesis and the layout stages to detailed placement, with a picture |
| `make gds` | the whole flow to the routed database and the GDS |
| `make handoff` | the hand-off views, the check of the abstract and the pin order compare |
| `make signoff` | both grades: their layouts side by side at the flow's 12 threads, then for each the hand-off views, sign-off, every own check (for the grade also the abstract and pin order against the 1.0 GHz grade's), and the ECO flow with no patch on the routed layout with its checks (`SIGNOFF_FLAGS=--release` for a release) |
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
| `make eco_checks` | the ECO's layout against its start (every component, pin and net equal, or with a patch all but the nets of its list) and its GDS layers against the digest of release 2.0 (every layer equal, or with a patch changes only in the metal and via layers from M1 to M5) |
| `make gds_layers_digest` | the per-layer digest of the routed GDS, written to the grade's committed digest at a release |
| `make abstract_compare` | with `GRADE=1100`, the grade's abstract and pin order against the 1.0 GHz grade's built views |

Build outputs go to `build/`. The documents are in `doc/` (specification,
interface, integration notes, design review and releases), the run records
in `runs/`.

