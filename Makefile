SHELL = /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL = place

SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/dmr_node.toml

# content stamps
# A stage is redone when the content of its sources changes, not their dates:
# each stamp is rewritten at parse time only when the hashes of its files differ.
STAMP_DIR = build/stamps
define content_stamp
$(shell mkdir -p $(STAMP_DIR) && sha256sum $(2) > $(STAMP_DIR)/$(1).new 2>&1; \
  cmp -s $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).sha || mv $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).sha)$(STAMP_DIR)/$(1).sha
endef

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

# function: design rules, bench on the RTL, mutants
.PHONY: bench function
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff_function

# protocol models, outside CI
.PHONY: model
model:
	MODEL_BUILD_DIR=build/models sh models/run_models.sh

# constraints and taps on the placed design
.PHONY: early
early: $(PNR_DIR)/8_detail_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/8_detail_place.def --out build/signoff_early

# equivalence of the last netlist of the placement flow
.PHONY: equiv_place
equiv_place: $(PNR_DIR)/8_detail_place.odb
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/8_detail_place.v EQUIV_DIR=build/equiv/place

# what CI runs on every landing
.PHONY: test
test:
	bash scripts/ci_checks.sh

# full sign-off from a clean checkout
.PHONY: signoff
signoff: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG)
