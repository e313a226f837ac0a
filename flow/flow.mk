PNR_DIR ?= $(BUILD)/pnr
# the release's thread count, at which runs repeat exactly
PNR_THREADS ?= 12
# a grade's own closure settings, none at 1.0 GHz
GRADE_SETTINGS = $(wildcard flow/grade_$(GRADE).tcl)
# a derivative's outline settings, none for the two grades
DERIVATIVE_SETTINGS ?=
FLOORPLAN_SETTINGS = $(addprefix --settings ,flow/settings.tcl $(DERIVATIVE_SETTINGS))
PNR_SCRIPTS = flow/settings.tcl flow/procs.tcl $(GRADE_SETTINGS) $(DERIVATIVE_SETTINGS)
PNR_ENV = SYNTH_NETLIST=$(SYNTH_NETLIST) FUNC_SDC=constraints/func.sdc PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) \
  GRADE_SETTINGS=$(GRADE_SETTINGS) DERIVATIVE_SETTINGS=$(DERIVATIVE_SETTINGS) \
  FINISH_START=$(HOLD_LAST) $(PNR_HOOKS)

# Each stage reads the checkpoint before it and writes its own .odb and .def.
# Sources count by content through a stamp, checkpoints and the netlist by date.
define pnr_stage
$(PNR_DIR)/$(1).odb: $(call content_stamp,$(1),flow/$(2).tcl $(PNR_SCRIPTS) $(filter-out build/%,$(3))) $(filter build/%,$(3))
	mkdir -p $(PNR_DIR)
	$(PNR_ENV) $(PNR) flow/$(2).tcl > $(PNR_DIR)/$(1).log 2>&1 \
	  || { tail -n 40 $(PNR_DIR)/$(1).log; exit 1; }
endef

$(eval $(call pnr_stage,1_floorplan,floorplan,$(SYNTH_NETLIST) constraints/func.sdc constraints/common.sdc))
$(eval $(call pnr_stage,2_rules,rules,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_taps,taps,$(PNR_DIR)/2_rules.odb))
$(eval $(call pnr_stage,4_power_grid,power_grid,$(PNR_DIR)/3_taps.odb))
$(eval $(call pnr_stage,5_scan_swap,scan_swap,$(PNR_DIR)/4_power_grid.odb))
$(eval $(call pnr_stage,6_global_place,global_place,$(PNR_DIR)/5_scan_swap.odb))
$(eval $(call pnr_stage,6_spares,spares,$(PNR_DIR)/6_global_place.odb))
$(eval $(call pnr_stage,7_scan_stitch,scan_stitch,$(PNR_DIR)/6_spares.odb))
$(eval $(call pnr_stage,8_detail_place,detail_place,$(PNR_DIR)/7_scan_stitch.odb))
$(eval $(call pnr_stage,9_cts,cts,$(PNR_DIR)/8_detail_place.odb flow/clock_procs.tcl))
$(eval $(call pnr_stage,10_timing_repair,timing_repair,$(PNR_DIR)/9_cts.odb flow/corners.tcl))
$(eval $(call pnr_stage,11_global_route,global_route,$(PNR_DIR)/10_timing_repair.odb flow/corners.tcl flow/clock_procs.tcl $(PNR_HOOK_FILES)))
$(eval $(call pnr_stage,12_detail_route,detail_route,$(PNR_DIR)/11_global_route.odb flow/corners.tcl flow/clock_procs.tcl flow/shields.py scripts/array_wires.py scripts/layer_report.py scripts/check_abstract.py $(PNR_HOOK_FILES)))
# Repairs after the shields are laid: a session that changes cells and
# lists the nets to rewire, a session that routes those with every other
# wire held, and a session that merges their wiring and extracts.
HELD_SCRIPTS = flow/held_repair.sh flow/repair.tcl flow/repair_procs.tcl flow/held_route.tcl flow/held_wires.py flow/held_merge.tcl \
  flow/corners.tcl flow/clock_procs.tcl flow/shields.py scripts/array_wires.py scripts/layer_report.py \
  scripts/check_abstract.py constraints/shift.sdc constraints/common.sdc $(PNR_SCRIPTS) $(PNR_HOOK_FILES)
define held_repair
$(PNR_DIR)/$(1).odb: $(call content_stamp,$(1),$(HELD_SCRIPTS)) $(PNR_DIR)/$(3).odb $(4)
	mkdir -p $(PNR_DIR)
	$(PNR_ENV) PNR='$(PNR)' ECO_WIRING_HOOK=$(ECO_WIRING_HOOK) OPEN_NETS_HOOK=$(OPEN_NETS_HOOK) bash flow/held_repair.sh $(1) $(2) $(3)
endef

# Hold is repaired in rounds. Each round bounds the hold case on the loaded
# view extracted from the round before, and the last one's result goes on.
# The fourth round mends what the third round's own routing moved: in run
# F11 that routing took the loaded view's switching setup of the 1.0 GHz
# layout from +3.1 ps as estimated to -7.3 ps, and a fourth round on that
# layout brought it to +13.4 ps.
HOLD_ROUNDS = 1 2 3 4
HOLD_LAST = 12_hold_repair_$(lastword $(HOLD_ROUNDS))
hold_start = $(if $(filter 1,$(1)),12_array_repair,12_hold_repair_$(word $(1),0 $(HOLD_ROUNDS)))

$(eval $(call held_repair,12_routed_repair,routed,12_detail_route,))
$(eval $(call held_repair,12_array_repair,array,12_routed_repair,$(PNR_DIR)/12_routed_repair_loaded_2.spef $(PNR_DIR)/12_array_ports.sdc))
$(foreach round,$(HOLD_ROUNDS),$(eval $(call held_repair,12_hold_repair_$(round),hold,$(call hold_start,$(round)),$(PNR_DIR)/$(call hold_start,$(round))_loaded_2.spef $(PNR_DIR)/12_array_ports.sdc)))
$(eval $(call pnr_stage,13_finish,finish,$(PNR_DIR)/$(HOLD_LAST).odb flow/corners.tcl))

# parasitics of a routed stage with a stand-in wire on every reserved track
# and its couplings counted twice, for the array and hold repairs
define loaded_parasitics
$(PNR_DIR)/$(1)_loaded_2.spef: $(PNR_DIR)/$(1).odb scripts/array_wires.py scripts/loaded_extract.tcl
	python3 scripts/array_wires.py wire $(PNR_DIR)/$(1).def $(PNR_DIR)/$(1)_loaded.def \
	  > $(PNR_DIR)/$(1)_loaded.log
	LOADED_DEF=$(PNR_DIR)/$(1)_loaded.def LOADED_SPEF=$(PNR_DIR)/$(1)_loaded.spef \
	  PNR_THREADS=$(PNR_THREADS) $(PNR) scripts/loaded_extract.tcl >> $(PNR_DIR)/$(1)_loaded.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/$(1)_loaded.log; exit 1; }
	python3 scripts/array_wires.py scale $(PNR_DIR)/$(1)_loaded.spef $(PNR_DIR)/$(1)_loaded \
	  --factors 0,2 >> $(PNR_DIR)/$(1)_loaded.log
endef
$(foreach stage,12_routed_repair 12_array_repair $(addprefix 12_hold_repair_,$(HOLD_ROUNDS)),$(eval $(call loaded_parasitics,$(stage))))

# output delays of the loaded view for the array repair
$(PNR_DIR)/12_array_ports.sdc: $(PNR_DIR)/12_routed_repair_loaded_2.spef flow/array_ports.tcl flow/corners.tcl $(PNR_SCRIPTS)
	$(PNR_ENV) $(PNR) flow/array_ports.tcl > $(PNR_DIR)/12_array_ports.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/12_array_ports.log; exit 1; }

GDS_MERGE = $(PYTHON_EXE)

# The finish stage also writes final.odb, final.def and final.v. The recipe
# only makes make look at the DEF again after that stage has run.
$(PNR_DIR)/final.def: $(PNR_DIR)/13_finish.odb
	test -f $@

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def $(call content_stamp,gds,flow/gds.py)
	$(GDS_MERGE) flow/gds.py $(PNR_DIR)/final.def $@ --black-box fakeram_256x64 > $(PNR_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/gds.log; exit 1; }

$(PNR_DIR)/final.png: $(PNR_DIR)/final.def scripts/layout_picture.tcl
	PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_PNG=$@ $(LAYOUT_PICTURE) scripts/layout_picture.tcl

.PHONY: floorplan global_place place floorplan_check layout_picture spare_picture cts route gds clock_report layer_report
SPARE_PATTERN = spare_g*
spare_picture: $(PNR_DIR)/spares.png
floorplan: $(PNR_DIR)/4_power_grid.odb
global_place: $(PNR_DIR)/6_global_place.odb
place: $(PNR_DIR)/8_detail_place.odb $(PNR_DIR)/8_detail_place.png

floorplan_check: $(PNR_DIR)/8_detail_place.odb scripts/check_floorplan.py
	python3 scripts/check_floorplan.py $(PNR_DIR)/8_detail_place.def $(FLOORPLAN_SETTINGS)

$(PNR_DIR)/8_detail_place.png: $(PNR_DIR)/8_detail_place.odb scripts/layout_picture.tcl
	PICTURE_DEF=$(PNR_DIR)/8_detail_place.def PICTURE_PNG=$@ $(LAYOUT_PICTURE) scripts/layout_picture.tcl

# the spare groups marked over the routed placement
$(PNR_DIR)/spares.png: $(PNR_DIR)/final.def scripts/layout_picture.tcl
	PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_PNG=$@ PICTURE_MARK='$(SPARE_PATTERN)' \
	  $(LAYOUT_PICTURE) -gui scripts/layout_picture.tcl

layout_picture: $(PNR_DIR)/8_detail_place.png
cts: $(PNR_DIR)/10_timing_repair.odb
route: $(PNR_DIR)/final.def
gds: $(PNR_DIR)/final.gds $(PNR_DIR)/final.png

# insertion delay and skew at the slow corner, from the tree stage or later
CLOCK_REPORT_STAGE ?= 13_finish
clock_report: $(PNR_DIR)/$(CLOCK_REPORT_STAGE).odb
	$(MAKE) --no-print-directory clock_check CLOCK_REPORT_STAGE=$(CLOCK_REPORT_STAGE)

# the same on a database as it stands, without building it
.PHONY: clock_check
clock_check: scripts/clock_report.tcl
	set -o pipefail; CLOCK_REPORT_DB=$(PNR_DIR)/$(CLOCK_REPORT_STAGE).odb $(PNR) scripts/clock_report.tcl \
	  | grep -E '^(clk|pclk|  sram|clock report)' | tee $(PNR_DIR)/clock_report.txt

# clock layers, padding and reserved tracks on the routed design
layer_report: $(PNR_DIR)/final.def scripts/layer_report.py
	set -o pipefail; python3 scripts/layer_report.py $(PNR_DIR)/final.def | tee $(PNR_DIR)/layer_report.txt

# a layout script of the project's own on the current databases
PNR_SCRIPT ?=
.PHONY: pnr_script
pnr_script:
	test -n "$(PNR_SCRIPT)"
	$(PNR_ENV) $(PNR) $(PNR_SCRIPT)
