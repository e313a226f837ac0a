# kit libraries at the slow corner
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_VTS = RVT LVT SLVT
ASAP7_SS_LIBS = $(foreach vt,$(ASAP7_VTS),$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
                  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
SRAM_LIB = $(ASAP7_LIB_DIR)/fakeram_256x64.lib

RTL_FILES = rtl/dmr_pkg.sv $(filter-out rtl/dmr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
WH_DEPTH ?= 16

# synthesis
GATESYN = gatesyn
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/dmr_node.v

ifeq ($(DERIVATIVE),)
$(SYNTH_NETLIST): $(call content_stamp,synth,tools/synth.tcl $(RTL_FILES) constraints/func.sdc constraints/common.sdc)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(WH_DEPTH) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '\[FLOW-04[0-2]\]' $(SYNTH_DIR)/synth.log
else
# A derivative takes dmr_node's netlist, which the 1.0 GHz build makes and
# keeps up to date by its own content stamp.
.PHONY: synth_of_dmr_node
synth_of_dmr_node:
	$(MAKE) --no-print-directory synth DERIVATIVE=
$(SYNTH_NETLIST): synth_of_dmr_node
	test -f $@
endif

.PHONY: synth
synth: $(SYNTH_NETLIST)

# the ECO's copy of the sources, by the same script
ECO_SYNTH_DIR = $(BUILD)/eco/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/dmr_node.v

$(ECO_SYNTH_NETLIST): $(BUILD)/eco/src/design.json $(call content_stamp,eco_synth,tools/synth.tcl constraints/func.sdc constraints/common.sdc)
	mkdir -p $(ECO_SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(ECO_SYNTH_DIR) $(WH_DEPTH) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '\[FLOW-04[0-2]\]' $(ECO_SYNTH_DIR)/synth.log

# equivalence of a netlist with the RTL
EQCHECK = eqcheck
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(BUILD)/equiv/synth
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 3600
EQUIV_GOLDEN_X ?= free
EQUIV_DROPPED_OUTPUTS = scan_out
comma = ,
EQUIV_LIBERTY = $(subst $() ,$(comma) ,$(patsubst %,'%',$(ASAP7_SS_LIBS) $(SRAM_LIB)))

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top dmr_node -G WH_DEPTH=$(WH_DEPTH) $(addprefix --lib ,$(ASAP7_SS_LIBS) $(SRAM_LIB)) \
	  $(addprefix --remove-port ,$(EQUIV_DROPPED_OUTPUTS)) --findings $(EQUIV_DIR)/in/ref.findings \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	python3 tools/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v dmr_node $(EQUIV_DROPPED_OUTPUTS)
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	  tools/eqcheck.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml

# place and route
PNR = laypnr -exit
PNR_HOOK_FILES = tools/route_hook.tcl tools/clock_layer_hook.tcl tools/long_net_hook.tcl tools/eco_wiring_hook.tcl \
  tools/open_nets_hook.tcl
PNR_HOOKS = ROUTE_HOOK=tools/route_hook.tcl CLOCK_LAYER_HOOK=tools/clock_layer_hook.tcl \
  LONG_NET_HOOK=tools/long_net_hook.tcl \
  CTS_TOOL_OPTIONS='-max_skew 50 -max_slew 50'
LAYOUT_PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# simulation for the check scripts, which fill in {files} and {top}
POPPY = poppy
SIM_THREADS ?= 4
SIMULATE = $(POPPY) sim -nospecify --threads $(SIM_THREADS) -f {files} --top {top}

# surviving mutants proved equal to the RTL
# eqcheck ended undecided on both (mutant_equiv_undecided.log), so sby proves a miter of each unit
# against a mutated copy of the RTL in the build folder.
SBY = sby
MUTANT_PROOF_DIR ?= $(BUILD)/mutant_proofs
MUTANT_PROOFS = length_ok_stuck write_pointer_stuck
MUTANT_PROOF_TARGETS = $(addprefix mutant_proof_,$(MUTANT_PROOFS))
MUTANT_PROOF_TIMEOUT_S ?= 1200

.PHONY: mutant_proofs $(MUTANT_PROOF_TARGETS)
mutant_proofs: $(MUTANT_PROOF_TARGETS)

$(MUTANT_PROOF_TARGETS): mutant_proof_%: tests/mutants/%.patch tests/mutants/%.sby tests/mutants/%_miter.sv \
    tests/mutants/clock_gate_model.sv $(RTL_FILES)
	rm -rf $(MUTANT_PROOF_DIR)/$*
	mkdir -p $(MUTANT_PROOF_DIR)/$*/rtl $(MUTANT_PROOF_DIR)/$*/mutant
	cp $(RTL_FILES) $(MUTANT_PROOF_DIR)/$*/rtl/
	for file in $$(sed -n 's|^+++ b/rtl/||p' tests/mutants/$*.patch); do cp rtl/$$file $(MUTANT_PROOF_DIR)/$*/mutant/; done
	sed 's|^\([-+][-+][-+] [ab]/\)rtl/|\1mutant/|' tests/mutants/$*.patch | patch -s -p1 -d $(MUTANT_PROOF_DIR)/$*
	cd $(MUTANT_PROOF_DIR)/$*/mutant && \
	  for module in $$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' *.sv); do sed -i "s/\b$$module\b/$${module}_mutant/g" *.sv; done && \
	  for file in *.sv; do mv $$file $${file%.sv}_mutant.sv; done
	cp tests/mutants/clock_gate_model.sv tests/mutants/$*_miter.sv tests/mutants/$*.sby $(MUTANT_PROOF_DIR)/$*/
	cd $(MUTANT_PROOF_DIR)/$* && timeout $(MUTANT_PROOF_TIMEOUT_S) $(SBY) -f $*.sby > sby.log 2>&1 \
	  || { tail -n 20 sby.log; exit 1; }
	grep -E 'DONE \(PASS, rc=0\)' $(MUTANT_PROOF_DIR)/$*/sby.log

# an ECO patch mapped onto the spare cells' masters alone
ECO_MAP = $(GATESYN) --top {top} --lib {lib} -o {out} {source}
ECO_WIRING_HOOK = tools/eco_wiring_hook.tcl
# open nets after a held-routing pass, for the next pass
OPEN_NETS_HOOK = tools/open_nets_hook.tcl
