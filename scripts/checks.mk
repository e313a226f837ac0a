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

# timing reports on the routed design
TIMING_REPORTS_DIR = build/timing_reports
ROUTED_DB ?= $(PNR_DIR)/13_finish.odb
ROUTED_SPEF ?= $(PNR_DIR)/13_finish.spef
EXCEPTION_MODES = func shift

# endpoints matched by each timing exception, every mode at the slow corner
.PHONY: exception_report
exception_report: scripts/exception_report.tcl
	mkdir -p $(TIMING_REPORTS_DIR)
	for mode in $(EXCEPTION_MODES); do \
	  EXCEPTION_SDC=constraints/$$mode.sdc EXCEPTION_DB=$(ROUTED_DB) EXCEPTION_SPEF=$(ROUTED_SPEF) \
	    EXCEPTION_REPORT=$(TIMING_REPORTS_DIR)/exceptions_$$mode.txt \
	    $(PNR) scripts/exception_report.tcl > $(TIMING_REPORTS_DIR)/exceptions_$$mode.log 2>&1 \
	    || { tail -n 20 $(TIMING_REPORTS_DIR)/exceptions_$$mode.log; exit 1; }; \
	  cat $(TIMING_REPORTS_DIR)/exceptions_$$mode.txt; \
	done

# hold and setup across the seam between abutted tiles
.PHONY: seam_report
seam_report: scripts/seam_report.tcl
	mkdir -p $(TIMING_REPORTS_DIR)
	SEAM_DB=$(ROUTED_DB) SEAM_SPEF=$(ROUTED_SPEF) SEAM_REPORT=$(TIMING_REPORTS_DIR)/seam.txt \
	  $(PNR) scripts/seam_report.tcl > $(TIMING_REPORTS_DIR)/seam.log 2>&1 \
	  || { tail -n 20 $(TIMING_REPORTS_DIR)/seam.log; exit 1; }
	cat $(TIMING_REPORTS_DIR)/seam.txt

# clock tree as built: levels, cells, layers, gates, SRAM buffers, port registers
.PHONY: clock_structure
clock_structure: scripts/clock_structure.tcl
	mkdir -p $(TIMING_REPORTS_DIR)
	CLOCK_STRUCTURE_DB=$(ROUTED_DB) CLOCK_STRUCTURE_SPEF=$(ROUTED_SPEF) \
	  CLOCK_STRUCTURE_REPORT=$(TIMING_REPORTS_DIR)/clock_structure.txt \
	  $(PNR) scripts/clock_structure.tcl > $(TIMING_REPORTS_DIR)/clock_structure.log 2>&1 \
	  || { tail -n 20 $(TIMING_REPORTS_DIR)/clock_structure.log; exit 1; }
	cat $(TIMING_REPORTS_DIR)/clock_structure.txt

# timing with a grounded stand-in wire on every reserved M6 and M7 track
ARRAY_WIRES_DIR = build/array_wires
ROUTED_DEF ?= $(PNR_DIR)/final.def

.PHONY: array_wire_report
array_wire_report: scripts/array_wires.py scripts/array_wire_report.tcl
	mkdir -p $(ARRAY_WIRES_DIR)
	set -o pipefail; python3 scripts/array_wires.py wire $(ROUTED_DEF) $(ARRAY_WIRES_DIR)/array_wires.def \
	  | tee $(ARRAY_WIRES_DIR)/array_wires.txt
	for design in bare wired; do \
	  def=$(ROUTED_DEF); \
	  if [ $$design = wired ]; then def=$(ARRAY_WIRES_DIR)/array_wires.def; fi; \
	  ARRAY_WIRE_DEF=$$def ARRAY_WIRE_DIR=$(ARRAY_WIRES_DIR)/$$design \
	    $(PNR) scripts/array_wire_report.tcl > $(ARRAY_WIRES_DIR)/$$design.log 2>&1 \
	    || { tail -n 20 $(ARRAY_WIRES_DIR)/$$design.log; exit 1; }; \
	done
	set -o pipefail; python3 scripts/array_wires.py compare $(ARRAY_WIRES_DIR)/bare $(ARRAY_WIRES_DIR)/wired \
	  --bare-spef $(ARRAY_WIRES_DIR)/bare/design.spef --wired-spef $(ARRAY_WIRES_DIR)/wired/design.spef \
	  --routed-def $(ROUTED_DEF) \
	  | tee $(ARRAY_WIRES_DIR)/array_wire_report.txt
