CHECKS_DIR = build/checks

# scan shift through every chain
SCAN_NETLIST ?= $(PNR_DIR)/8_detail_place.v
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt

.PHONY: scan_check
scan_check: scripts/scan_shift_check.py tests/scan/scan_shift_tb.sv
	python3 scripts/scan_shift_check.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(CHECKS_DIR)/scan --simulate '$(SIMULATE)'

# four-state start, no unknown output after reset, on the RTL and a netlist
XCHECK_NETLIST ?= $(PNR_DIR)/8_detail_place.v

.PHONY: xcheck
xcheck: scripts/xcheck.py tests/xcheck/xcheck_tb.sv
	python3 scripts/xcheck.py --out $(CHECKS_DIR)/xcheck --simulate '$(SIMULATE)'
	python3 scripts/xcheck.py --netlist $(XCHECK_NETLIST) --out $(CHECKS_DIR)/xcheck --simulate '$(SIMULATE)'

# threshold voltage shares
VT_DESIGN ?= $(PNR_DIR)/8_detail_place.def

.PHONY: vt_share
vt_share: scripts/vt_share.py
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/vt_share.py $(VT_DESIGN) | tee $(CHECKS_DIR)/vt_share.txt

# area, utilization and instance count
PLACED_DEF ?= $(PNR_DIR)/8_detail_place.def

.PHONY: placement_figures
placement_figures: scripts/placement_figures.py
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/placement_figures.py $(PLACED_DEF) | tee $(CHECKS_DIR)/placement_figures.txt
