include = "signoff/dmr_node.limits.toml"
design = "build/eco/src/design.json"
patience = 2

[vars]
pnr = "build/eco/pnr"

[files]
synth = "build/eco/synth/dmr_node.v"
def = "$pnr/final.def"
gds = "$pnr/final.gds"

[frozen]
start = "build/pnr/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "release 1.3 is a metal-only change on the base layers of release 1.2"

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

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
reason = "request holding registers, loaded by pclk before the request phase toggles and read in clk only after the synchronized phase shows the change"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_rdata_low", "u_apb_bridge.held_rdata_high", "u_apb_bridge.held_error"]
reason = "response holding registers, loaded by clk when the access is served and read in pclk only after the synchronized acknowledge phase matches"

# a metal-only change: no cell added, removed, moved or resized, and no net
# rerouted but those whose connections the patch changes (the net rows of
# the ECO's list, eco_list.tsv)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 48

[[rebuilt]]
committed = "doc/pin_order.tsv"
built = "build/eco/handoff/pin_order.tsv"

[[rebuilt]]
committed = "doc/spares_1.3.tsv"
built = "build/eco/handoff/spares.tsv"

[[fault]]
name = "eco_shape_on_m6"
build = "python3 tests/cases/faults/m6_shape.py build/eco/pnr/final.gds build/eco/pnr/final.gds"
command = "make eco_gds_layers"
says = "gds layer changes: FAIL"
needs = ["build/eco/pnr/final.gds"]
release = true

[[fault]]
name = "eco_spare_not_listed"
build = "make pnr_script PNR_SCRIPT=tests/cases/faults/unlisted_spare.tcl PNR_DIR=build/eco/pnr"
command = "make eco_spare_check"
says = "is used but not named by the ECO list"
needs = ["build/eco/pnr/13_finish.odb", "build/eco/pnr/scan_chains.txt", "build/eco/pnr/eco_list.tsv"]
release = true
