SHELL = /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL = place

# speed grade and derivative
# The grade sets the clk period, which reaches every script through the
# environment, and the build folder. The 1.0 GHz grade builds into build/.
# The compact derivative is a level of its own at 1.0 GHz, selected by its
# own parameter: it takes dmr_node's synthesized netlist and the outline
# settings of flow/compact.tcl, and builds into build/dmr_node_compact.
GRADES = 1000 1100
GRADE ?= 1000
DERIVATIVES = compact
DERIVATIVE ?=
ifneq ($(DERIVATIVE),)
ifneq ($(filter-out $(DERIVATIVES),$(DERIVATIVE)),)
$(error DERIVATIVE is empty or one of $(DERIVATIVES))
endif
ifneq ($(GRADE),1000)
$(error the $(DERIVATIVE) derivative is built at the 1.0 GHz grade only)
endif
LEVEL = dmr_node_$(DERIVATIVE)
BUILD = build/dmr_node_$(DERIVATIVE)
CLK_PERIOD_PS = 1000
SYNTH_DIR = build/synth
DERIVATIVE_SETTINGS = flow/$(DERIVATIVE).tcl
PIN_ORDER = doc/pin_order_$(DERIVATIVE).tsv
else ifeq ($(GRADE),1000)
LEVEL = dmr_node
BUILD = build
CLK_PERIOD_PS = 1000
else ifeq ($(GRADE),1100)
LEVEL = dmr_node_1100
BUILD = build/dmr_node_1100
CLK_PERIOD_PS = 909
else
$(error GRADE is one of $(GRADES))
endif
export CLK_PERIOD_PS

# per-layer digest of the level's routed GDS at this commit, which the
# metal-change flow with no patch must reproduce
GDS_LAYERS_DIGEST = doc/gds_layers_$(LEVEL).tsv

SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
SIGNOFF_FLAGS ?=

# content stamps
# A stage is redone when the content of its sources changes, not their dates:
# each stamp is rewritten at parse time only when the hashes of its files differ.
STAMP_DIR = $(BUILD)/stamps
define content_stamp
$(shell mkdir -p $(STAMP_DIR) && sha256sum $(2) > $(STAMP_DIR)/$(1).new 2>&1; \
  cmp -s $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).sha || mv $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).sha)$(STAMP_DIR)/$(1).sha
endef

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk
include flow/eco.mk

# function: design rules, bench on the RTL, mutants
.PHONY: bench function
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

# protocol models, outside CI
.PHONY: model
model:
	MODEL_BUILD_DIR=build/models sh models/run_models.sh

# constraints and taps on the placed design
.PHONY: early
early: $(PNR_DIR)/8_detail_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/8_detail_place.def --out $(BUILD)/signoff_early

# constraints on the synthesized netlist, for a grade that CI does not place
.PHONY: early_synth
early_synth: $(SYNTH_NETLIST)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff_early_synth

# equivalence of the last netlist of the placement flow
.PHONY: equiv_place
equiv_place: $(PNR_DIR)/8_detail_place.odb
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/8_detail_place.v EQUIV_DIR=$(BUILD)/equiv/place

# what CI runs on every landing
.PHONY: test
test:
	bash scripts/ci_checks.sh

# the project's own checks on the routed design
.PHONY: own_checks
own_checks: gds
	status=0; \
	for target in clock_report clock_shapes clock_shields repair_report layer_report vt_share placement_figures \
	    scan_check xcheck seam_report exception_report array_wire_geometry array_wire_timing port_reference \
	    port_reference_signoff spare_report $(if $(filter-out 1000,$(GRADE)),abstract_compare); do \
	  $(MAKE) --no-print-directory $$target VT_DESIGN=$(PNR_DIR)/final.def \
	    SCAN_NETLIST=$(PNR_DIR)/final.v XCHECK_NETLIST=$(PNR_DIR)/final.v || status=1; \
	done; \
	exit $$status

# full sign-off from a clean checkout: each level's layout, its views, the
# command and the own checks, then the ECO flow with no patch on the routed
# database. Every step runs even after one fails, and the last line fails if
# any did. Each step has a line of its own, so that make -n runs the
# sub-makes as dry runs and never starts the sign-off command. The shared
# netlist is made first, so that the layouts side by side only read it.
SIGNOFF_FAILED = $(BUILD)/signoff_failed.txt
LEVELS_FAILED = build/signoff_levels_failed.txt
.PHONY: signoff signoff_grade
signoff:
	mkdir -p build
	rm -f $(LEVELS_FAILED)
	$(MAKE) --no-print-directory synth || true
	$(MAKE) --no-print-directory -j3 layouts || true
	$(MAKE) --no-print-directory signoff_grade GRADE=1000 || echo dmr_node >> $(LEVELS_FAILED)
	$(MAKE) --no-print-directory signoff_grade GRADE=1100 || echo dmr_node_1100 >> $(LEVELS_FAILED)
	$(MAKE) --no-print-directory signoff_grade DERIVATIVE=compact || echo dmr_node_compact >> $(LEVELS_FAILED)
	if [ -s $(LEVELS_FAILED) ]; then echo "signoff: failed levels: $$(tr '\n' ' ' < $(LEVELS_FAILED))"; exit 1; fi

signoff_grade: gds
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory handoff || echo handoff >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || echo sign-off >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory own_checks || echo own_checks >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory eco_checks ECO_PATCHES= ECO_UNTAPPED= || echo eco_checks >> $(SIGNOFF_FAILED)
	if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff $(LEVEL): failed steps: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi

# the three levels' layouts side by side, each at the flow's own thread count
# A level whose layout fails is built again, and fails, in its sign-off step.
.PHONY: layouts $(addprefix layout_,$(GRADES) $(DERIVATIVES))
layouts: $(addprefix layout_,$(GRADES) $(DERIVATIVES))
$(addprefix layout_,$(GRADES)): layout_%:
	$(MAKE) --no-print-directory gds GRADE=$*
$(addprefix layout_,$(DERIVATIVES)): layout_%:
	$(MAKE) --no-print-directory gds DERIVATIVE=$*
