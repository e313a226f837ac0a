ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard eco/*.patch)
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# patched copy of the RTL, bench and reference model
# The committed sources stay those of release 1.2; each patch in eco/ is
# applied to a copy (design.json too), and the copy's design.json is then
# rewritten to name the copied files. The random cases of release 1.3 come
# from the patched model, since release 1.2's write the ring registers while
# a route into the local port is enabled.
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

.PHONY: eco_src
eco_src: $(ECO_SRC)/design.json

# the patched copy through the same synthesis script (tools/tools.mk)
.PHONY: eco_synth
eco_synth: $(ECO_SYNTH_NETLIST)

# the ECO on the routed start
# The patch is derived from the start's routed netlist and the changed
# RTL's netlist, mapped onto free spares, and routed on M1 to M5 with every
# other wire held. ECO_START is release 1.2's routed database as make builds it.
ECO_PNR_DIR = $(ECO_DIR)/pnr
ECO_PATCH_DIR = $(ECO_DIR)/patch
ECO_START = $(PNR_DIR)/13_finish.odb
ECO_ENV = ECO_START=$(ECO_START) ECO_PATCH_DIR=$(ECO_PATCH_DIR) PNR_DIR=$(ECO_PNR_DIR) PNR_THREADS=$(PNR_THREADS) \
  ECO_WIRING_HOOK=$(ECO_WIRING_HOOK)

# Nets of the start that the patch must not tap. Both are driven by x1
# inverters on the router's select paths, and a tap adds a branch of 15 um
# or more, since the spare groups stand 20 um apart. Tapped, they left the
# switching case of the loaded view 4.3 ps short (through _16038_, 18 ps
# worse than release 1.2) and 0.8 ps short (through _16031_, 50 ps worse),
# also with a spare buffer at the tap.
ECO_UNTAPPED = _16038_ _16031_

$(ECO_PATCH_DIR)/eco_edits.tcl: $(ECO_SYNTH_NETLIST) $(PNR_DIR)/final.def flow/eco_patch.py \
    $(call content_stamp,eco_isolate,flow/eco.mk)
	mkdir -p $(ECO_PATCH_DIR)
	rm -f $(ECO_PATCH_DIR)/changed_points.json
	python3 flow/eco_patch.py --old $(PNR_DIR)/final.v --new $(ECO_SYNTH_NETLIST) --def $(PNR_DIR)/final.def \
	  --lib-dir $(ASAP7_LIB_DIR) --macro fakeram_256x64:rd_out --fixed scan_en=0 --ignore 'port scan_out*' \
	  --map '$(ECO_MAP)' --untapped $(ECO_UNTAPPED) --out $(ECO_PATCH_DIR) > $(ECO_PATCH_DIR)/eco_patch.log 2>&1 \
	  || { tail -n 20 $(ECO_PATCH_DIR)/eco_patch.log; exit 1; }

$(ECO_PNR_DIR)/eco_edit.odb: $(ECO_PATCH_DIR)/eco_edits.tcl $(ECO_START) flow/eco.tcl
	mkdir -p $(ECO_PNR_DIR)
	$(ECO_ENV) ECO_STEP=edit $(PNR) flow/eco.tcl > $(ECO_PNR_DIR)/eco_edit.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR_DIR)/eco_edit.log; exit 1; }

$(ECO_PNR_DIR)/eco_route.def: $(ECO_PNR_DIR)/eco_edit.odb
	$(ECO_ENV) ECO_STEP=route $(PNR) flow/eco.tcl > $(ECO_PNR_DIR)/eco_route.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR_DIR)/eco_route.log; exit 1; }

$(ECO_PNR_DIR)/final.def: $(ECO_PNR_DIR)/eco_route.def flow/eco_wires.py flow/corners.tcl $(ECO_WIRING_HOOK)
	python3 flow/eco_wires.py $< $(ECO_PNR_DIR)/eco_changed_nets.txt $(ECO_PNR_DIR)/eco_wires.tcl
	$(ECO_ENV) ECO_STEP=merge $(PNR) flow/eco.tcl > $(ECO_PNR_DIR)/eco_merge.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR_DIR)/eco_merge.log; exit 1; }
	cp $(PNR_DIR)/scan_chains.txt $(ECO_PNR_DIR)/scan_chains.txt
	cp $(ECO_PATCH_DIR)/eco_list.tsv $(ECO_PNR_DIR)/eco_list.tsv

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.def flow/gds.py
	$(GDS_MERGE) flow/gds.py $< $@ --black-box fakeram_256x64 > $(ECO_PNR_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR_DIR)/gds.log; exit 1; }

# the routed layout, and the spare groups marked over it
$(ECO_PNR_DIR)/final.png: $(ECO_PNR_DIR)/final.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(LAYOUT_PICTURE) scripts/layout_picture.tcl

$(ECO_PNR_DIR)/spares.png: $(ECO_PNR_DIR)/final.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_MARK='$(SPARE_PATTERN)' $(LAYOUT_PICTURE) -gui scripts/layout_picture.tcl

# the used spares alone, 10 um beyond the groups that hold them
$(ECO_PNR_DIR)/final_spares.png: $(ECO_PNR_DIR)/final.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_MARK="$$(awk '$$1 == "spare" {printf "%s ", $$2}' $(ECO_PNR_DIR)/eco_list.tsv)" \
	  PICTURE_AREA="$$(python3 flow/spare_list.py $< /dev/stdout --eco-list $(ECO_PNR_DIR)/eco_list.tsv 2>/dev/null \
	    | awk -F'\t' '$$7 == "used" { x = $$4; y = $$5; if (n++ == 0 || x < x1) x1 = x; if (n == 1 || x > x2) x2 = x; \
	      if (n == 1 || y < y1) y1 = y; if (n == 1 || y > y2) y2 = y } \
	      END { if (n) printf "%.1f %.1f %.1f %.1f", x1 - 10, y1 - 10, x2 + 10, y2 + 10 }')" \
	  $(LAYOUT_PICTURE) -gui scripts/layout_picture.tcl

.PHONY: eco eco_gds
eco: $(ECO_PNR_DIR)/final.def
eco_gds: $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/final.png $(ECO_PNR_DIR)/final_spares.png

# the own checks on the ECO's layout
# Each check reads the layout as it stands, with the ECO's folders in place
# of the start's, so that nothing of the start is rebuilt.
ECO_CHECK_DIRS = PNR_DIR=$(ECO_PNR_DIR) VT_DESIGN=$(ECO_PNR_DIR)/final.def PLACED_DEF=$(ECO_PNR_DIR)/final.def \
  CLOCK_REPORT_STAGE=13_finish SCAN_NETLIST=$(ECO_PNR_DIR)/final.v XCHECK_NETLIST=$(ECO_PNR_DIR)/final.v \
  TIMING_REPORTS_DIR=$(ECO_DIR)/timing_reports ARRAY_WIRES_DIR=$(ECO_DIR)/array_wires CHECKS_DIR=$(ECO_DIR)/checks

.PHONY: eco_own_checks
eco_own_checks: $(ECO_PNR_DIR)/final.gds
	status=0; \
	for target in clock_check vt_share placement_figures scan_check xcheck seam_report exception_report \
	    array_wire_geometry array_wire_timing eco_spare_check changed_paths eco_gds_layers; do \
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

# function of the patched copy: design rules, bench, coverage and mutants
.PHONY: eco_function
eco_function: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_eco_function
