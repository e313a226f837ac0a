HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_NAME = dmr_node
HANDOFF_BASE = $(HANDOFF_DIR)/$(HANDOFF_NAME)
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast
HANDOFF_ENV = PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_SDC_FILES = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BASE)_$(mode).sdc)
HANDOFF_FUNC_LIB_FILES = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).lib)
HANDOFF_SHIFT_LIB_FILES = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_shift_$(corner).lib)
HANDOFF_LIB_FILES = $(HANDOFF_FUNC_LIB_FILES) $(HANDOFF_SHIFT_LIB_FILES)
HANDOFF_VIEWS = $(HANDOFF_BASE).gds $(HANDOFF_BASE).lef $(HANDOFF_BASE).v $(HANDOFF_BASE).pg.v \
  $(HANDOFF_BASE).spef $(HANDOFF_SDC_FILES) $(HANDOFF_LIB_FILES) $(HANDOFF_DIR)/pin_order.tsv \
  $(HANDOFF_DIR)/spares.tsv
ROUTED_DEF_SCRIPTS = flow/routed_def.py flow/settings.tcl
PIN_ORDER ?= doc/pin_order.tsv
ABSTRACT_LEF ?= $(HANDOFF_BASE).lef

define run_view
mkdir -p $(HANDOFF_DIR)
$(HANDOFF_ENV) $(1) $(PNR) flow/views.tcl > $(HANDOFF_DIR)/$(2).log 2>&1 \
  || { tail -n 30 $(HANDOFF_DIR)/$(2).log; exit 1; }
endef

$(HANDOFF_BASE).gds: $(PNR_DIR)/final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_BASE).lef: $(PNR_DIR)/final.def flow/abstract_lef.py $(ROUTED_DEF_SCRIPTS)
	mkdir -p $(HANDOFF_DIR)
	python3 flow/abstract_lef.py $< $@

$(HANDOFF_DIR)/pin_order.tsv: $(PNR_DIR)/final.def flow/pin_order.py $(ROUTED_DEF_SCRIPTS)
	mkdir -p $(HANDOFF_DIR)
	python3 flow/pin_order.py $< $@

$(HANDOFF_DIR)/spares.tsv: $(PNR_DIR)/final.def flow/spare_list.py $(ROUTED_DEF_SCRIPTS)
	mkdir -p $(HANDOFF_DIR)
	python3 flow/spare_list.py $< $@ $(SPARE_LIST_OPTIONS)

# netlists and parasitics
$(HANDOFF_BASE).v $(HANDOFF_BASE).pg.v $(HANDOFF_BASE).spef &: $(PNR_DIR)/final.def flow/views.tcl
	$(call run_view,HANDOFF_VIEW=parasitics,parasitics)

# flat constraints of each mode after the tree
# The arrival procedures that the constraints source must not reach the written file.
$(HANDOFF_SDC_FILES): $(HANDOFF_BASE)_%.sdc: $(HANDOFF_BASE).spef constraints/%.sdc constraints/common.sdc flow/views.tcl flow/corners.tcl
	$(call run_view,HANDOFF_VIEW=constraints HANDOFF_MODE=$*,constraints_$*)
	test -s $@
	! grep -n -E '^\s*source|at_mean_arrival|clock_arrival' $@

# timing models of each mode, one corner a session
# The port drivers come out of a copy of the constraints, or each model
# arc would carry the delay of the driving cell.
MODEL_SDC_DIR = $(HANDOFF_DIR)/model_constraints
$(MODEL_SDC_DIR)/func.sdc $(MODEL_SDC_DIR)/shift.sdc &: $(wildcard constraints/*.sdc)
	rm -rf $(MODEL_SDC_DIR)
	mkdir -p $(MODEL_SDC_DIR)
	for file in constraints/*.sdc; do sed '/^\s*set_driving_cell/d' $$file > $(MODEL_SDC_DIR)/$$(basename $$file); done
	! grep -n set_driving_cell $(MODEL_SDC_DIR)/*.sdc

MODEL_INPUTS = $(HANDOFF_BASE).spef flow/views.tcl flow/corners.tcl
$(HANDOFF_FUNC_LIB_FILES): $(HANDOFF_BASE)_%.lib: $(MODEL_SDC_DIR)/func.sdc $(MODEL_INPUTS)
	$(call run_view,HANDOFF_VIEW=timing_model HANDOFF_MODE=func HANDOFF_MODEL=$(HANDOFF_NAME)_$* HANDOFF_CORNER=$* HANDOFF_SDC=$<,timing_model_$*)

$(HANDOFF_SHIFT_LIB_FILES): $(HANDOFF_BASE)_shift_%.lib: $(MODEL_SDC_DIR)/shift.sdc $(MODEL_INPUTS)
	$(call run_view,HANDOFF_VIEW=timing_model HANDOFF_MODE=shift HANDOFF_MODEL=$(HANDOFF_NAME)_shift_$* HANDOFF_CORNER=$* HANDOFF_SDC=$<,timing_model_shift_$*)

# view list
define handoff_list
$(HANDOFF_NAME).gds	merged GDS of the routed design, as sign-off reads it
$(HANDOFF_NAME).lef	abstract: M1 to M5 and M8 blocked but for the pins, M6 and M7 blocked but for the reserved tracks and the array pins, supply pins on M9
$(HANDOFF_NAME).v	routed netlist
$(HANDOFF_NAME).pg.v	routed netlist with supply connections
$(HANDOFF_NAME).spef	parasitics of the kit's one RC model, for the slow and the fast corner alike
$(HANDOFF_NAME)_func.sdc	functional mode, flat, clocks propagated
$(HANDOFF_NAME)_shift.sdc	scan shift mode, flat, clocks propagated
$(HANDOFF_NAME)_slow.lib	timing model, functional mode, slow corner
$(HANDOFF_NAME)_fast.lib	timing model, functional mode, fast corner
$(HANDOFF_NAME)_shift_slow.lib	timing model, scan shift mode, slow corner
$(HANDOFF_NAME)_shift_fast.lib	timing model, scan shift mode, fast corner
pin_order.tsv	pins with edge, layer, position and the reserved track that reaches each array pin
spares.tsv	spare cells with group, lower-left corner and the net on each input
endef
export handoff_list

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS)
	set -e -o pipefail; \
	{ printf 'file\tbytes\tview\n'; \
	  printf '%s\n' "$$handoff_list" | while IFS=$$'\t' read -r file text; do \
	    size=$$(stat -c %s $(HANDOFF_DIR)/$$file); \
	    printf '%s\t%s\t%s\n' "$$file" "$$size" "$$text"; \
	  done; \
	  printf '\nThe timing models hold no port budget: their checks and delays count from the clock pins, with the\n'; \
	  printf 'clock tree inside (min and max clock_tree_path), the derates of the constraints, no uncertainty and no\n'; \
	  printf 'input driver. Exceptions with -to (the clk and pclk crossings) are left out of them. Clock latency\n'; \
	  printf 'runs from the clock port to the register clock pins, with the early and late derates.\n'; \
	  cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/timing_model_$(corner).log) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/timing_model_shift_$(corner).log) | grep '^timing model:'; \
	} > $@

# reserved tracks and array pins of an abstract
.PHONY: handoff abstract_check
abstract_check: scripts/check_abstract.py
	python3 scripts/check_abstract.py $(ABSTRACT_LEF) $(PNR_DIR)/final.def

# The committed pin order must equal the one of the routed design.
handoff: $(HANDOFF_DIR)/manifest.txt scripts/check_abstract.py
	status=0; \
	python3 scripts/check_abstract.py $(HANDOFF_BASE).lef $(PNR_DIR)/final.def || status=1; \
	diff -u $(PIN_ORDER) $(HANDOFF_DIR)/pin_order.tsv > $(HANDOFF_DIR)/pin_order.diff \
	  || { echo "pin order: $(PIN_ORDER) is missing or differs from the routed design, see $(HANDOFF_DIR)/pin_order.diff"; status=1; }; \
	cat $(HANDOFF_DIR)/manifest.txt; \
	exit $$status

# damaged copies of the abstract, each of which the check must refuse
ABSTRACT_FAULT_DIR = $(HANDOFF_DIR)/faults
.PHONY: abstract_faults
abstract_faults: $(HANDOFF_BASE).lef scripts/check_abstract.py
	mkdir -p $(ABSTRACT_FAULT_DIR)
	sed '/^    LAYER M6 ;$$/a\      RECT 0.000 0.000 166.400 0.032 ;' $< > $(ABSTRACT_FAULT_DIR)/track_obstructed.lef
	awk '/^  PIN proc_e_req_valid$$/ { moving = 1 } moving && $$1 == "RECT" { $$3 += 0.128; $$5 += 0.128; $$0 = "        " $$0; moving = 0 } { print }' \
	  $< > $(ABSTRACT_FAULT_DIR)/pin_moved.lef
	for lef in $(ABSTRACT_FAULT_DIR)/track_obstructed.lef $(ABSTRACT_FAULT_DIR)/pin_moved.lef; do \
	  ! python3 scripts/check_abstract.py $$lef $(PNR_DIR)/final.def || exit 1; \
	done

# a grade's abstract and pin order against the 1.0 GHz grade's
# Both are read as they stand, so the 1.0 GHz grade's views must be built.
REFERENCE_HANDOFF_DIR = build/handoff
.PHONY: abstract_compare
abstract_compare: scripts/compare_abstracts.py
	python3 scripts/compare_abstracts.py $(REFERENCE_HANDOFF_DIR)/dmr_node.lef $(HANDOFF_BASE).lef \
	  $(REFERENCE_HANDOFF_DIR)/pin_order.tsv $(HANDOFF_DIR)/pin_order.tsv
