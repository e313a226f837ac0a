ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PNR_DIR = $(ECO_DIR)/pnr
ECO_PATCH_DIR = $(ECO_DIR)/patch
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# parameters of a metal-only change
# ECO_START is the routed database that the change starts from, with the
# scan chain list beside it. ECO_PATCHES are applied to a copy of the
# committed sources (with none, the copy is the committed RTL), and
# ECO_UNTAPPED names nets of the start that the patch must not tap. Net
# names belong to one routed database, so the list is empty unless it is
# given with the start.
ECO_START ?= $(PNR_DIR)/13_finish.odb
ECO_PATCHES ?=
ECO_UNTAPPED ?=

# copy of the RTL, bench and reference model with the patches applied
# The copy's design.json is rewritten to name the copied files, and the
# random cases are made again by the copied model.
$(ECO_SRC)/design.json: $(call content_stamp,eco_src,$(ECO_PATCHES) design.json $(RTL_FILES) \
    $(wildcard tb/*.sv tb/models/*.sv model/*.py) scripts/eco_design.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	mkdir -p $(ECO_SRC)/cases
	for seed in 1 2; do python3 $(ECO_SRC)/model/make_cases.py --seed $$seed --output $(ECO_SRC)/cases/random_$$seed.hex || exit 1; done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.tmp && mv $@.tmp $@

# the copy through the same synthesis script (tools/tools.mk)
.PHONY: eco_synth
eco_synth: $(ECO_SYNTH_NETLIST)

# The own checks and hand-off views of the ECO run make again with PNR_DIR
# at the ECO's folder, where flow/flow.mk gives final.def, final.gds and the
# pictures their rules. The ECO's own rules stand only outside that call.
ifneq ($(abspath $(PNR_DIR)),$(abspath $(ECO_PNR_DIR)))

# start, patches and untapped nets count as sources of the ECO
ECO_SETTINGS = $(STAMP_DIR)/eco_settings.txt
$(shell mkdir -p $(STAMP_DIR) && printf '%s\n' 'start $(ECO_START)' 'patches $(ECO_PATCHES)' 'untapped $(ECO_UNTAPPED)' \
  > $(ECO_SETTINGS).new && { cmp -s $(ECO_SETTINGS).new $(ECO_SETTINGS) || mv $(ECO_SETTINGS).new $(ECO_SETTINGS); })

ECO_ENV = ECO_START=$(ECO_START) ECO_PATCH_DIR=$(ECO_PATCH_DIR) PNR_DIR=$(ECO_PNR_DIR) PNR_THREADS=$(PNR_THREADS) \
  ECO_WIRING_HOOK=$(ECO_WIRING_HOOK)

define eco_step
mkdir -p $(ECO_PNR_DIR)
$(ECO_ENV) ECO_STEP=$(1) $(PNR) flow/eco.tcl > $(ECO_PNR_DIR)/eco_$(1).log 2>&1 \
  || { tail -n 20 $(ECO_PNR_DIR)/eco_$(1).log; exit 1; }
endef

# netlist and DEF of the start, written from its database
$(ECO_PNR_DIR)/eco_start.def: $(ECO_START) $(ECO_SETTINGS) flow/eco.tcl
	$(call eco_step,start)

# The patch is derived from the start's routed netlist and the copy's
# netlist, and mapped onto free spares. With no changed register it is empty.
$(ECO_PATCH_DIR)/eco_edits.tcl: $(ECO_SYNTH_NETLIST) $(ECO_PNR_DIR)/eco_start.def flow/eco_patch.py
	rm -rf $(ECO_PATCH_DIR)
	mkdir -p $(ECO_PATCH_DIR)
	python3 flow/eco_patch.py --old $(ECO_PNR_DIR)/eco_start.v --new $(ECO_SYNTH_NETLIST) \
	  --def $(ECO_PNR_DIR)/eco_start.def --lib-dir $(ASAP7_LIB_DIR) --macro fakeram_256x64:rd_out --fixed scan_en=0 \
	  --ignore 'port scan_out*' --map '$(ECO_MAP)' --untapped $(ECO_UNTAPPED) --out $(ECO_PATCH_DIR) \
	  > $(ECO_PATCH_DIR)/eco_patch.log 2>&1 || { tail -n 20 $(ECO_PATCH_DIR)/eco_patch.log; exit 1; }

# spares take the patch, and the changed nets are routed on M2 to M5 with
# every other wire held
$(ECO_PNR_DIR)/eco_edit.odb: $(ECO_PATCH_DIR)/eco_edits.tcl $(ECO_START) flow/eco.tcl
	$(call eco_step,edit)

$(ECO_PNR_DIR)/eco_route.def: $(ECO_PNR_DIR)/eco_edit.odb flow/held_route.tcl
	: > $(ECO_PNR_DIR)/eco_cells.txt
	PNR_DIR=$(ECO_PNR_DIR) PNR_THREADS=$(PNR_THREADS) HELD_DB=$(ECO_PNR_DIR)/eco_edit.odb \
	  HELD_CHANGED=$(ECO_PNR_DIR)/eco_changed_nets.txt HELD_CELLS=$(ECO_PNR_DIR)/eco_cells.txt \
	  HELD_ROUTED=$(ECO_PNR_DIR)/eco_routed.txt HELD_DEF=$@ HELD_LAYERS=M2-M5 \
	  $(PNR) flow/held_route.tcl > $(ECO_PNR_DIR)/eco_route.log 2>&1 || { tail -n 20 $(ECO_PNR_DIR)/eco_route.log; exit 1; }

$(ECO_PNR_DIR)/final.def: $(ECO_PNR_DIR)/eco_route.def flow/held_wires.py flow/corners.tcl $(ECO_WIRING_HOOK)
	python3 flow/held_wires.py $< $(ECO_PNR_DIR)/eco_changed_nets.txt $(ECO_PNR_DIR)/eco_wires.tcl
	$(call eco_step,merge)
	cp $(dir $(ECO_START))scan_chains.txt $(ECO_PNR_DIR)/scan_chains.txt
	cp $(ECO_PATCH_DIR)/eco_list.tsv $(ECO_PNR_DIR)/eco_list.tsv

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.def flow/gds.py
	$(GDS_MERGE) flow/gds.py $< $@ --black-box fakeram_256x64 > $(ECO_PNR_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR_DIR)/gds.log; exit 1; }

$(ECO_PNR_DIR)/final.png: $(ECO_PNR_DIR)/final.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(LAYOUT_PICTURE) scripts/layout_picture.tcl

# the used spares alone, 10 um beyond the groups that hold them
$(ECO_PNR_DIR)/final_spares.png: $(ECO_PNR_DIR)/final.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_MARK="$$(awk '$$1 == "spare" {printf "%s ", $$2}' $(ECO_PNR_DIR)/eco_list.tsv)" \
	  PICTURE_AREA="$$(python3 flow/spare_list.py $< /dev/stdout --eco-list $(ECO_PNR_DIR)/eco_list.tsv 2>/dev/null \
	    | awk -F'\t' '$$7 == "used" { x = $$4; y = $$5; if (n++ == 0 || x < x1) x1 = x; if (n == 1 || x > x2) x2 = x; \
	      if (n == 1 || y < y1) y1 = y; if (n == 1 || y > y2) y2 = y } \
	      END { if (n) printf "%.1f %.1f %.1f %.1f", x1 - 10, y1 - 10, x2 + 10, y2 + 10 }')" \
	  $(LAYOUT_PICTURE) -gui scripts/layout_picture.tcl

endif

.PHONY: eco eco_gds
eco: $(ECO_PNR_DIR)/final.def
eco_gds: $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/final.png $(if $(ECO_PATCHES),$(ECO_PNR_DIR)/final_spares.png)

# checks of the ECO against its start
# With no patch every cell, net and GDS layer must equal the start's. A
# patch may change only the nets of its list and the layers of metal and
# vias from M1 to M5.
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_LIST = $(ECO_PNR_DIR)/eco_list.tsv
ECO_UNCHANGED_START ?= $(ECO_PNR_DIR)/eco_start.def
ECO_UNCHANGED_RESULT ?= $(ECO_PNR_DIR)/final.def
ECO_GDS ?= $(ECO_PNR_DIR)/final.gds
ECO_LAYERS = M1-M5
GDS_LAYERS = $(PYTHON_EXE) scripts/gds_layers.py

.PHONY: eco_checks eco_unchanged eco_gds_layers eco_spare_check changed_paths gds_layers_digest
eco_checks: $(ECO_PNR_DIR)/final.gds
	status=0; \
	$(MAKE) --no-print-directory eco_unchanged || status=1; \
	$(MAKE) --no-print-directory eco_gds_layers || status=1; \
	exit $$status

# cells and nets of the result against the start's database
eco_unchanged: scripts/layout_compare.py
	mkdir -p $(ECO_CHECKS_DIR)
	set -o pipefail; python3 scripts/layout_compare.py $(ECO_UNCHANGED_START) $(ECO_UNCHANGED_RESULT) \
	  $(if $(ECO_PATCHES),--changed-nets $(ECO_LIST)) | tee $(ECO_CHECKS_DIR)/layout_compare.txt

# GDS layers against the committed digest of the level
eco_gds_layers: scripts/gds_layers.py
	mkdir -p $(ECO_CHECKS_DIR)
	set -o pipefail; $(GDS_LAYERS) $(if $(ECO_PATCHES),changes,compare) $(GDS_LAYERS_DIGEST) $(ECO_GDS) \
	  $(if $(ECO_PATCHES),--allow $(ECO_LAYERS)) | tee $(ECO_CHECKS_DIR)/gds_layers.txt

# The digest is written from the level's routed GDS as it stands, and
# committed with the commit whose layout it describes.
gds_layers_digest: scripts/gds_layers.py
	$(GDS_LAYERS) digest $(PNR_DIR)/final.gds $(GDS_LAYERS_DIGEST)

# spares of the change: used ones against its list, unused ones as in the start
eco_spare_check: scripts/spare_dump.tcl scripts/spare_report.py
	mkdir -p $(ECO_CHECKS_DIR)
	rm -f $(ECO_CHECKS_DIR)/spare_dump.tsv $(ECO_CHECKS_DIR)/spare_report.txt
	SPARE_DB=$(ECO_PNR_DIR)/13_finish.odb SPARE_DUMP=$(ECO_CHECKS_DIR)/spare_dump.tsv $(PNR) scripts/spare_dump.tcl \
	  > $(ECO_CHECKS_DIR)/spare_dump.log 2>&1 || { tail -n 20 $(ECO_CHECKS_DIR)/spare_dump.log; exit 1; }
	python3 scripts/spare_report.py $(ECO_CHECKS_DIR)/spare_dump.tsv $(ECO_PNR_DIR)/scan_chains.txt \
	  --eco-list $(ECO_LIST) --out $(ECO_CHECKS_DIR)/spare_report.txt

# worst setup and hold through the nets of the change's list
# Routed cases take the change's own extraction. The loaded cases are those
# of the array wire check that time setup or hold on the loaded view, with
# its port credit and, in the switching cases, its clock spread.
CHANGED_PATHS_DIR = $(ECO_CHECKS_DIR)/changed_paths
CHANGED_DB ?= $(ECO_PNR_DIR)/13_finish.odb
CHANGED_SPEF ?= $(ECO_PNR_DIR)/13_finish.spef
CHANGED_THREADS ?= 4
CHANGED_ROUTED_ONLY ?= 0
case_checks = $(subst $(comma), ,$(lastword $(subst :, ,$(1))))
loaded_case = $(if $(filter bare,$(subst :, ,$(1))),,$(if $(filter setup hold,$(call case_checks,$(1))),$(1)))
CHANGED_CASES = slow_func_routed:slow:func:routed:routed:setup fast_func_routed:fast:func:routed:routed:hold \
  fast_shift_routed:fast:shift:routed:routed:hold
CHANGED_LOADED_CASES = $(foreach case,$(ARRAY_CASES_FIRST),$(call loaded_case,$(case))) \
  $(foreach case,$(ARRAY_CASES_SWITCHING),$(addsuffix :spread,$(call loaded_case,$(case))))

changed_paths: scripts/changed_paths.tcl
	rm -rf $(CHANGED_PATHS_DIR)
	mkdir -p $(CHANGED_PATHS_DIR)
	status=0; \
	cases="$(CHANGED_CASES)"; \
	if ls $(LOADED)_[0-9].spef > /dev/null 2>&1; then \
	  cases="$$cases $(CHANGED_LOADED_CASES)"; \
	else \
	  echo "changed paths: no loaded view in $(ARRAY_WIRES_DIR), routed cases only"; \
	  [ "$(CHANGED_ROUTED_ONLY)" = 1 ] || status=1; \
	fi; \
	for case in $$cases; do \
	  IFS=: read name corner mode early late checks spread <<< "$$case"; \
	  spef() { if [ $$1 = routed ]; then echo $(CHANGED_SPEF); else echo $(LOADED)_$$1.spef; fi; }; \
	  checks=$${checks//arrivals/}; \
	  extra=""; \
	  if [ $$early != routed ]; then extra="CHANGED_PORT_CREDIT=1"; fi; \
	  if [ -n "$$spread" ]; then extra="$$extra CHANGED_SPREAD=$(ARRAY_WIRES_DIR)/spread_slow.tsv"; fi; \
	  env $$extra CHANGED_DB=$(CHANGED_DB) CHANGED_LIST=$(ECO_LIST) CHANGED_CASE=$$name CHANGED_CORNER=$$corner \
	    CHANGED_SDC=constraints/$$mode.sdc CHANGED_SPEF_EARLY=$$(spef $$early) CHANGED_SPEF_LATE=$$(spef $$late) \
	    CHANGED_CHECKS="$${checks//,/ }" CHANGED_REPORT=$(CHANGED_PATHS_DIR)/$$name.tsv \
	    PNR_THREADS=$(CHANGED_THREADS) $(PNR) scripts/changed_paths.tcl > $(CHANGED_PATHS_DIR)/$$name.log 2>&1 \
	    || status=1; \
	  grep '^changed paths:' $(CHANGED_PATHS_DIR)/$$name.log | grep -v ' endpoints$$' \
	    || tail -n 20 $(CHANGED_PATHS_DIR)/$$name.log; \
	done; \
	cat $(CHANGED_PATHS_DIR)/*.tsv > $(ECO_CHECKS_DIR)/changed_paths.tsv 2> /dev/null; \
	if [ $$status = 0 ]; then echo "changed paths: PASS"; else echo "changed paths: FAIL"; fi; \
	exit $$status

# the own checks of a patched ECO on its layout
# Each check reads the layout as it stands, with the ECO's folders in place
# of the start's, so that nothing of the start is rebuilt.
ECO_CHECK_DIRS = PNR_DIR=$(ECO_PNR_DIR) VT_DESIGN=$(ECO_PNR_DIR)/final.def PLACED_DEF=$(ECO_PNR_DIR)/final.def \
  CLOCK_REPORT_STAGE=13_finish SCAN_NETLIST=$(ECO_PNR_DIR)/final.v XCHECK_NETLIST=$(ECO_PNR_DIR)/final.v \
  TIMING_REPORTS_DIR=$(ECO_DIR)/timing_reports ARRAY_WIRES_DIR=$(ECO_DIR)/array_wires CHECKS_DIR=$(ECO_CHECKS_DIR)

.PHONY: eco_own_checks
eco_own_checks: $(ECO_PNR_DIR)/final.gds
	status=0; \
	for target in clock_check vt_share placement_figures scan_check xcheck seam_report exception_report \
	    array_wire_geometry array_wire_timing eco_spare_check changed_paths eco_unchanged eco_gds_layers; do \
	  $(MAKE) --no-print-directory $$target $(ECO_CHECK_DIRS) || status=1; \
	done; \
	set -o pipefail; python3 scripts/layer_report.py $(ECO_PNR_DIR)/final.def | tee $(ECO_PNR_DIR)/layer_report.txt || status=1; \
	exit $$status

# hand-off views of the ECO's layout, with its spare list marking the used spares
ECO_HANDOFF_DIR = $(ECO_DIR)/handoff
.PHONY: eco_handoff
eco_handoff: $(ECO_PNR_DIR)/final.gds
	rm -f $(ECO_HANDOFF_DIR)/spares.tsv
	$(MAKE) --no-print-directory handoff PNR_DIR=$(ECO_PNR_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	  SPARE_LIST_OPTIONS='--eco-list $(ECO_PNR_DIR)/eco_list.tsv' \
	  -o $(ECO_PNR_DIR)/final.def -o $(ECO_PNR_DIR)/final.gds -o $(ECO_PNR_DIR)/13_finish.odb
