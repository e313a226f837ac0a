CHECKS_DIR = $(BUILD)/checks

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
TIMING_REPORTS_DIR = $(BUILD)/timing_reports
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

# wires and vias of the clock nets above the leaf level, from the shields to
# the final DEF, and the shield pieces that each stage added or left out
CLOCK_SHAPE_DEFS ?= $(addprefix $(PNR_DIR)/,12_detail_route.def 12_routed_repair.def 12_array_repair.def \
  $(addsuffix .def,$(addprefix 12_hold_repair_,$(HOLD_ROUNDS))) final.def)
CLOCK_SHIELD_STAGES ?= 12_detail_route:12_shields 12_routed_repair 12_array_repair $(addprefix 12_hold_repair_,$(HOLD_ROUNDS))

# what each repair after the shields did, round by round
.PHONY: repair_report
repair_report: scripts/repair_report.py
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/repair_report.py $(PNR_DIR) 12_routed_repair 12_array_repair \
	  $(addprefix 12_hold_repair_,$(HOLD_ROUNDS)) --final $(PNR_DIR)/final.def | tee $(CHECKS_DIR)/repair_report.txt

.PHONY: clock_shapes clock_shields
clock_shapes: scripts/clock_shapes.py
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/clock_shapes.py shapes $(CLOCK_SHAPE_DEFS) --out $(CHECKS_DIR)/clock_shapes.tsv \
	  | tee $(CHECKS_DIR)/clock_shapes.txt

clock_shields: scripts/clock_shapes.py
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/clock_shapes.py shields $(PNR_DIR) $(CLOCK_SHIELD_STAGES) \
	  | tee $(CHECKS_DIR)/clock_shields.txt

# the array's wires on the reserved tracks
# The geometry part puts a stand-in wire on every reserved M6 and M7 track,
# checks that none touches the block, and runs the router's rule check on
# that loaded view. The timing part extracts that
# loaded view with its couplings and times the cases of the specification's
# section on the array's wiring, each in a session of its own.
ARRAY_WIRES_DIR = $(BUILD)/array_wires
ROUTED_DEF ?= $(PNR_DIR)/final.def
ARRAY_CASE_THREADS ?= 2
ARRAY_CASE = PNR_THREADS=$(ARRAY_CASE_THREADS) CASE_DB=$(ROUTED_DB) $(PNR) scripts/array_wire_report.tcl
LOADED = $(ARRAY_WIRES_DIR)/loaded

.PHONY: array_wire_report array_wire_geometry array_wire_timing
array_wire_report: array_wire_geometry array_wire_timing

array_wire_geometry: scripts/array_wires.py scripts/loaded_drc.tcl
	mkdir -p $(ARRAY_WIRES_DIR)
	set -o pipefail; python3 scripts/array_wires.py wire $(ROUTED_DEF) $(LOADED).def \
	  | tee $(ARRAY_WIRES_DIR)/geometry.txt
	LOADED_DEF=$(LOADED).def LOADED_DRC=$(ARRAY_WIRES_DIR)/loaded_drc.rpt $(PNR) scripts/loaded_drc.tcl \
	  > $(ARRAY_WIRES_DIR)/loaded_drc.log 2>&1 || { tail -n 20 $(ARRAY_WIRES_DIR)/loaded_drc.log; exit 1; }
	set -o pipefail; python3 scripts/array_wires.py drc $(ARRAY_WIRES_DIR)/loaded_drc.rpt \
	  | tee -a $(ARRAY_WIRES_DIR)/geometry.txt

# cases: name, corner, mode, early parasitics, late parasitics, checks
ARRAY_CASES_FIRST = \
  slow_func_bare:slow:func:bare:bare:arrivals,setup fast_func_bare:fast:func:bare:bare:hold \
  fast_shift_bare:fast:shift:bare:bare:hold slow_func_quiet:slow:func:1:1:arrivals,setup \
  slow_shift_quiet:slow:shift:1:1:setup fast_func_quiet:fast:func:1:1:hold fast_shift_quiet:fast:shift:1:1:hold \
  slow_none:slow:func:0:0:arrivals slow_twice:slow:func:2:2:arrivals fast_none:fast:func:0:0:arrivals \
  fast_twice:fast:func:2:2:arrivals fast_func_hold:fast:func:0:2:hold fast_shift_hold:fast:shift:0:2:hold
ARRAY_CASES_SWITCHING = slow_func_switching:slow:func:2:2:setup slow_shift_switching:slow:shift:2:2:setup

define array_cases
	status=0; \
	for case in $(1); do \
	  IFS=: read name corner mode early late checks <<< "$$case"; \
	  spef() { if [ $$1 = bare ]; then echo $(ARRAY_WIRES_DIR)/bare.spef; else echo $(LOADED)_$$1.spef; fi; }; \
	  CASE_CORNER=$$corner CASE_SDC=constraints/$$mode.sdc CASE_SPEF_EARLY=$$(spef $$early) \
	    CASE_SPEF_LATE=$$(spef $$late) CASE_DIR=$(ARRAY_WIRES_DIR)/$$name CASE_CHECKS="$${checks//,/ }" $(2) \
	    $(ARRAY_CASE) > $(ARRAY_WIRES_DIR)/$$name.log 2>&1 & \
	  pids="$$pids $$!:$$name"; \
	done; \
	for entry in $$pids; do \
	  wait $${entry%%:*} || { status=1; tail -n 20 $(ARRAY_WIRES_DIR)/$${entry#*:}.log; }; \
	done; \
	exit $$status
endef

array_wire_timing: scripts/array_wires.py scripts/array_wire_report.tcl scripts/loaded_extract.tcl scripts/seam_report.tcl
	mkdir -p $(ARRAY_WIRES_DIR)
	python3 scripts/array_wires.py wire $(ROUTED_DEF) $(LOADED).def > $(ARRAY_WIRES_DIR)/timing_geometry.txt \
	  || grep -q "array wire geometry: FAIL" $(ARRAY_WIRES_DIR)/timing_geometry.txt
	LOADED_DEF=$(LOADED).def LOADED_SPEF=$(LOADED).spef $(PNR) scripts/loaded_extract.tcl \
	  > $(ARRAY_WIRES_DIR)/extract.log 2>&1 || { tail -n 20 $(ARRAY_WIRES_DIR)/extract.log; exit 1; }
	set -o pipefail; python3 scripts/array_wires.py scale $(LOADED).spef $(LOADED) | tee $(ARRAY_WIRES_DIR)/parasitics.txt
	# The bare cases take the same extraction settings as the loaded view.
	LOADED_DEF=$(ROUTED_DEF) LOADED_SPEF=$(ARRAY_WIRES_DIR)/bare.spef $(PNR) scripts/loaded_extract.tcl \
	  > $(ARRAY_WIRES_DIR)/extract_bare.log 2>&1 || { tail -n 20 $(ARRAY_WIRES_DIR)/extract_bare.log; exit 1; }
	$(call array_cases,$(ARRAY_CASES_FIRST),)
	set -o pipefail; python3 scripts/array_wires.py spread $(ARRAY_WIRES_DIR)/slow_none $(ARRAY_WIRES_DIR)/slow_twice \
	  $(ARRAY_WIRES_DIR)/spread_slow.tsv | tee $(ARRAY_WIRES_DIR)/spread.txt
	set -o pipefail; python3 scripts/array_wires.py spread $(ARRAY_WIRES_DIR)/fast_none $(ARRAY_WIRES_DIR)/fast_twice \
	  $(ARRAY_WIRES_DIR)/spread_fast.tsv | tee -a $(ARRAY_WIRES_DIR)/spread.txt
	$(call array_cases,$(ARRAY_CASES_SWITCHING),CASE_SPREAD=$(ARRAY_WIRES_DIR)/spread_slow.tsv)
	SEAM_DB=$(ROUTED_DB) SEAM_SPEF_EARLY=$(LOADED)_0.spef SEAM_SPEF=$(LOADED)_2.spef \
	  SEAM_HOLD_SPREAD=$(ARRAY_WIRES_DIR)/spread_fast.tsv SEAM_REPORT=$(ARRAY_WIRES_DIR)/seam_hold.txt \
	  $(PNR) scripts/seam_report.tcl > $(ARRAY_WIRES_DIR)/seam_hold.log 2>&1 \
	  || grep -q "short at the worst link" $(ARRAY_WIRES_DIR)/seam_hold.txt
	SEAM_DB=$(ROUTED_DB) SEAM_SPEF=$(LOADED)_2.spef SEAM_SPREAD=$(ARRAY_WIRES_DIR)/spread_slow.tsv \
	  SEAM_REPORT=$(ARRAY_WIRES_DIR)/seam_switching.txt \
	  $(PNR) scripts/seam_report.tcl > $(ARRAY_WIRES_DIR)/seam_switching.log 2>&1 \
	  || grep -q "short at the worst link" $(ARRAY_WIRES_DIR)/seam_switching.txt
	set -o pipefail; python3 scripts/array_wires.py compare $(ARRAY_WIRES_DIR) | tee $(ARRAY_WIRES_DIR)/timing.txt

# the register pin that the port delays count from and its distance from the
# mean clock arrival, in the bare view and in the loaded view's switching and
# hold cases
PORT_REFERENCE_DIR = $(TIMING_REPORTS_DIR)/port_reference
PORT_REFERENCE_SDC ?= constraints/func.sdc
# views: name, corner, early parasitics, late parasitics
PORT_REFERENCE_VIEWS = bare:slow:$(ROUTED_SPEF):$(ROUTED_SPEF) bare:fast:$(ROUTED_SPEF):$(ROUTED_SPEF) \
  switching:slow:$(LOADED)_2.spef:$(LOADED)_2.spef hold:fast:$(LOADED)_0.spef:$(LOADED)_2.spef
SIGNOFF_TIMING_DIR ?= build/signoff/$(LEVEL)/timing

.PHONY: port_reference port_reference_signoff
port_reference: scripts/port_reference.tcl
	rm -rf $(PORT_REFERENCE_DIR)
	mkdir -p $(PORT_REFERENCE_DIR)
	for view in $(PORT_REFERENCE_VIEWS); do \
	  IFS=: read name corner early late <<< "$$view"; \
	  REFERENCE_DB=$(ROUTED_DB) REFERENCE_CORNER=$$corner REFERENCE_SDC=$(PORT_REFERENCE_SDC) \
	    REFERENCE_SPEF_EARLY=$$early REFERENCE_SPEF_LATE=$$late REFERENCE_VIEW=$$name \
	    REFERENCE_REPORT=$(PORT_REFERENCE_DIR)/$${name}_$$corner.tsv \
	    $(PNR) scripts/port_reference.tcl > $(PORT_REFERENCE_DIR)/$${name}_$$corner.log 2>&1 \
	    || { tail -n 20 $(PORT_REFERENCE_DIR)/$${name}_$$corner.log; exit 1; }; \
	  grep -h '^port reference: .*now picks' $(PORT_REFERENCE_DIR)/$${name}_$$corner.log || true; \
	done
	{ printf 'view\tcorner\tmode\tclock\tpin\tarrival_ps\tmean_ps\tdistance_ps\n'; \
	  cat $(foreach view,$(PORT_REFERENCE_VIEWS),$(PORT_REFERENCE_DIR)/$(word 1,$(subst :, ,$(view)))_$(word 2,$(subst :, ,$(view))).tsv); \
	} | tee $(TIMING_REPORTS_DIR)/port_reference.tsv

# the same figures as a sign-off run recorded them, from its timing folder
port_reference_signoff:
	set -o pipefail; status=1; \
	for table in $(SIGNOFF_TIMING_DIR)/*/*/sta.tsv; do \
	  [ -f $$table ] || continue; \
	  awk -F'\t' -v where=$$(basename $$(dirname $$(dirname $$table)))/$$(basename $$(dirname $$table)) \
	    '$$1 == "sink" { count[$$2]++; sum[$$2] += $$4 } $$1 == "reference" { pin[$$2] = $$3; at[$$2] = $$4 } \
	     END { for (clock in pin) { if (!count[clock]) exit 1; mean = sum[clock] / count[clock]; \
	       printf "signoff\t%s\t%s\t%s\t%.3f\t%.3f\t%+.3f\n", where, clock, pin[clock], 1000 * at[clock], \
	         1000 * mean, 1000 * (at[clock] - mean) } if (!length(pin)) exit 1 }' $$table || exit 1; \
	  status=0; \
	done; \
	[ $$status = 0 ] || echo "port reference: no timing of a sign-off run in $(SIGNOFF_TIMING_DIR)"; \
	exit $$status

# spare cells of the routed design: groups, ties, chains and reach
SPARE_DB ?= $(PNR_DIR)/13_finish.odb
SPARE_CHAINS ?= $(PNR_DIR)/scan_chains.txt
SPARE_DUMP = $(PNR_DIR)/spare_dump.tsv

.PHONY: spare_report spare_check
spare_report: $(PNR_DIR)/13_finish.odb
	$(MAKE) --no-print-directory spare_check

# the same on the database as it stands, without building it
spare_check: scripts/spare_dump.tcl scripts/spare_report.py
	rm -f $(SPARE_DUMP) $(PNR_DIR)/spare_report.txt
	SPARE_DB=$(SPARE_DB) SPARE_DUMP=$(SPARE_DUMP) $(PNR) scripts/spare_dump.tcl > $(PNR_DIR)/spare_dump.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/spare_dump.log; exit 1; }
	python3 scripts/spare_report.py $(SPARE_DUMP) $(SPARE_CHAINS) --out $(PNR_DIR)/spare_report.txt
