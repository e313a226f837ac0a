include = "signoff/dmr_node.limits.toml"
design = "design.json"
patience = 2

[vars]
pnr = "build/pnr"

[files]
synth = "build/synth/dmr_node.v"
def = "$pnr/final.def"
gds = "$pnr/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, and no register field sits in write data bits 17 to 19 or 25 to 31"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each asynchronous reset reaches only the first two stages of its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_phase", "u_apb_bridge.ack_phase"]
reason = "toggle handshake of the APB bridge: the request phase into clk and the acknowledge phase into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_reset.logic_reset_n", "u_pclk_reset.logic_reset_n"]
reason = "the reset state of each domain is synchronized into the other, so that the bridge refuses or adopts accesses while one side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_addr", "u_apb_bridge.hold_write", "u_apb_bridge.hold_wdata_low", "u_apb_bridge.hold_wdata_high"]
reason = "request holding registers, loaded at the pclk edge at which the request phase toggles and read in clk only after the toggle has passed two synchronizer stages; the one-period maximum delay bounds their skew"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_rdata_low", "u_apb_bridge.held_rdata_high", "u_apb_bridge.held_error"]
reason = "response holding registers, loaded by clk when the access is served and read in pclk only after the synchronized acknowledge phase matches"

[[fault]]
name = "clock_tree_slowed"
build = "make pnr_script PNR_SCRIPT=tests/cases/faults/slow_clock_tree.tcl"
command = "make clock_check CLOCK_REPORT_STAGE=10_timing_repair"
says = "against 350 ps: missed"
needs = ["build/pnr/10_timing_repair.odb"]
release = true

[[fault]]
name = "wire_on_reserved_track"
build = "python3 tests/cases/faults/reserved_wire.py build/pnr/final.def build/pnr/final.def"
command = "python3 scripts/layer_report.py build/pnr/final.def"
says = "shapes on reserved tracks"
needs = ["build/pnr/final.def"]
release = true

[[fault]]
name = "scan_chain_broken"
build = "python3 tests/cases/faults/scan_break.py build/pnr/final.v build/pnr/final.v"
command = "make scan_check SCAN_NETLIST=build/pnr/final.v SCAN_CHAINS=build/pnr/scan_chains.txt"
says = "scan shift: FAIL"
needs = ["build/pnr/final.v", "build/pnr/scan_chains.txt"]
release = true

[[fault]]
name = "queue_head_not_reset"
patch = "tests/cases/faults/unreset_queue_head.patch"
command = "make xcheck XCHECK_NETLIST=build/pnr/final.v"
says = "unknown outputs (RTL): FAIL"
needs = ["build/pnr/final.v"]
release = true

[[fault]]
name = "array_pin_off_track"
build = "python3 tests/cases/faults/pin_off_track.py build/pnr/8_detail_place.def build/pnr/8_detail_place.def"
command = "python3 scripts/check_floorplan.py build/pnr/8_detail_place.def"
says = "1 cross none"
needs = ["build/pnr/8_detail_place.def"]
release = true

[[fault]]
name = "reserved_track_obstructed"
build = "python3 tests/cases/faults/obstruct_track.py build/handoff/dmr_node.lef build/handoff/dmr_node.lef"
command = "python3 scripts/check_abstract.py build/handoff/dmr_node.lef build/pnr/final.def"
says = "FAIL reserved track obstructed: 1"
needs = ["build/handoff/dmr_node.lef", "build/pnr/final.def"]
release = true

[[rebuilt]]
committed = "doc/pin_order.tsv"
built = "build/handoff/pin_order.tsv"

[[rebuilt]]
committed = "doc/spares.tsv"
built = "build/handoff/spares.tsv"

[[fault]]
name = "seam_hold_too_large"
patch = "tests/cases/faults/seam_output_hold.patch"
command = "make seam_report"
says = "short at the worst link"
needs = ["build/pnr/13_finish.odb", "build/pnr/13_finish.spef"]
release = true

[[fault]]
name = "clk_hold_false_path"
patch = "tests/cases/faults/clk_false_path.patch"
command = "make exception_report"
says = "clk to clk paths are excepted"
needs = ["build/pnr/13_finish.odb", "build/pnr/13_finish.spef"]
release = true

[[fault]]
name = "array_wire_on_block_metal"
build = "python3 tests/cases/faults/reserved_wire.py build/pnr/final.def build/pnr/final.def"
command = "make array_wire_geometry"
says = "array wire geometry: FAIL"
needs = ["build/pnr/final.def"]
release = true

[[fault]]
name = "array_wire_slow_clock"
build = "make pnr_script PNR_SCRIPT=tests/cases/faults/slow_routed_clock.tcl"
command = "make array_wire_timing"
says = "array wire timing: FAIL"
needs = ["build/pnr/13_finish.odb", "build/pnr/13_finish.spef", "build/pnr/final.def"]
release = true

[[fault]]
name = "spare_group_removed"
build = "make pnr_script PNR_SCRIPT=tests/cases/faults/remove_spare_group.tcl"
command = "make spare_check"
says = "spare reach: FAIL"
needs = ["build/pnr/13_finish.odb", "build/pnr/scan_chains.txt"]
release = true

[[fault]]
name = "pclk_spare_on_clk"
build = "make pnr_script PNR_SCRIPT=tests/cases/faults/pclk_spare_on_clk.tcl"
command = "make spare_check"
says = "not the pclk port"
needs = ["build/pnr/13_finish.odb", "build/pnr/scan_chains.txt"]
release = true

[[fault]]
name = "pclk_spare_off_its_chain"
build = "python3 tests/cases/faults/pclk_spare_chain.py build/pnr/scan_chains.txt build/pnr/scan_chains.txt"
command = "make spare_check"
says = "clocked by pclk but on chain"
needs = ["build/pnr/13_finish.odb", "build/pnr/scan_chains.txt"]
release = true

[[fault]]
name = "clock_wire_moved"
build = "python3 tests/cases/faults/move_clock_wire.py build/pnr/final.def build/pnr/final.def"
command = "make clock_shapes"
says = "clock shapes: FAIL"
needs = ["build/pnr/12_detail_route.def", "build/pnr/12_routed_repair.def", "build/pnr/12_array_repair.def", "build/pnr/12_hold_repair_1.def", "build/pnr/12_hold_repair_2.def", "build/pnr/12_hold_repair_3.def", "build/pnr/12_hold_repair_4.def", "build/pnr/final.def"]
release = true

[[fault]]
name = "eco_cell_moved"
build = "python3 tests/cases/faults/moved_cell.py build/pnr/final.def build/pnr/final.def"
command = "make eco_unchanged ECO_UNCHANGED_START=build/pnr/13_finish.def ECO_UNCHANGED_RESULT=build/pnr/final.def"
says = "layout compare: FAIL"
needs = ["build/pnr/13_finish.def", "build/pnr/final.def"]
release = true

[[fault]]
name = "eco_shape_on_m6"
build = "python3 tests/cases/faults/m6_shape.py build/pnr/final.gds build/pnr/final.gds"
command = "make eco_gds_layers ECO_GDS=build/pnr/final.gds"
says = "gds layers: FAIL"
needs = ["build/pnr/final.gds"]
release = true
