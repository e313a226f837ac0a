PNR_DIR ?= build/pnr
PNR_THREADS ?= 4
PNR_SCRIPTS = flow/settings.tcl flow/procs.tcl
PNR_ENV = SYNTH_NETLIST=$(SYNTH_NETLIST) FUNC_SDC=constraints/func.sdc PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS)

# Each stage reads the checkpoint before it and writes its own .odb and .def.
define pnr_stage
$(PNR_DIR)/$(1).odb: flow/$(2).tcl $(PNR_SCRIPTS) $(3)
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
$(eval $(call pnr_stage,7_scan_stitch,scan_stitch,$(PNR_DIR)/6_global_place.odb))
$(eval $(call pnr_stage,8_detail_place,detail_place,$(PNR_DIR)/7_scan_stitch.odb))

.PHONY: floorplan global_place place floorplan_check layout_picture
floorplan: $(PNR_DIR)/4_power_grid.odb
global_place: $(PNR_DIR)/6_global_place.odb
place: $(PNR_DIR)/8_detail_place.odb $(PNR_DIR)/8_detail_place.png

floorplan_check: $(PNR_DIR)/8_detail_place.odb scripts/check_floorplan.py
	python3 scripts/check_floorplan.py $(PNR_DIR)/8_detail_place.def

$(PNR_DIR)/8_detail_place.png: $(PNR_DIR)/8_detail_place.odb scripts/layout_picture.tcl
	PICTURE_DEF=$(PNR_DIR)/8_detail_place.def PICTURE_PNG=$@ $(LAYOUT_PICTURE) scripts/layout_picture.tcl

layout_picture: $(PNR_DIR)/8_detail_place.png
