# Requena-FXS tools

# Executables
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# The flow takes the router by its full path, and fails where it is missing
ROUTER_EXE = $(or $(shell command -v $(LAYPNR)),$(error the router $(LAYPNR) is not on PATH))
FLOW_TOOL_VARS ?=

# Defaults for a make call without the top Makefile
PYTHON ?= python3
BUILD ?= build/fxs
NUM_GROUPS ?= 16
THREADS ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC ?= sdc/fxs_flow.sdc
FLOW_RESULTS ?= $(BUILD)/flow/results/asap7/fxs_top/base

# Synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/fxs_top.v
SYNTH_EFFORT ?= high
SYNTH_INPUTS = $(RTL_FILES) $(FLOW_SDC) sdc/fxs_common.sdc tools/synth.tcl tools/kit.tcl
SYNTH_DEPS ?= $(SYNTH_INPUTS)

.PHONY: synth synth-timing equiv equiv-inject equiv-copy-case equiv-synth

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_DEPS)
	@mkdir -p $(SYNTH_DIR)
	@rm -f $@
	@echo "synth: NUM_GROUPS $(NUM_GROUPS), $(THREADS) threads, log in $(SYNTH_DIR)/synth.log"
	@$(GATESYN) tools/synth.tcl -out $(SYNTH_DIR) -sdc $(FLOW_SDC) -num_groups $(NUM_GROUPS) \
	  -threads $(THREADS) -effort $(SYNTH_EFFORT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cell_summary.txt

# Time the synthesized netlist in each functional mode at SS
synth-timing: $(SYNTH_NETLIST)
	@for mode in hi lo; do \
	  $(GATESYN) tools/synth_timing.tcl -netlist $(SYNTH_NETLIST) -out $(SYNTH_DIR) -mode $$mode \
	    > $(SYNTH_DIR)/timing_$$mode.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/timing_$$mode.log; exit 1; }; \
	  grep "worst slack" $(SYNTH_DIR)/timing_$$mode.log; \
	done

# Equivalence against the RTL
# The clock trunk copies each clock gate into the grid cells of its
# registers, and eqcheck finds no relation between the registers while a copy
# stands in for its gate. The proof therefore reads a copy of the netlist in
# which every gate copy is merged back into the gate that clocks its
# registers in the flow's input netlist, after the merge has shown that both
# have the same clock, enable and test inputs. The merged netlist is proved
# against the final one register by register, with the copies taken for
# their gates, and then against the RTL.
EQUIV_NETLIST ?= $(FLOW_RESULTS)/6_final.v
EQUIV_REFERENCE ?= $(FLOW_RESULTS)/1_2_yosys.v
EQUIV_DIR = $(BUILD)/equiv
EQUIV_MERGED = $(BUILD)/equiv_netlist/fxs_top.v
EQUIV_MERGE_DIR = $(BUILD)/equiv_merge
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_32x46 fakeram7_64x256,$(EQUIV_LIB_DIR)/$(macro).lib)
# $(call EQUIV_MERGE,NETLIST) writes the merged netlist to standard output
EQUIV_MERGE = $(PYTHON) scripts/clock_reduce.py $(1) --reference $(EQUIV_REFERENCE) \
  --copies 'clkgate_copy_[0-9]+' --liberty $(EQUIV_LIBS)
EQUIV_ENV = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQCHECK_THREADS=$(THREADS)

equiv: $(EQUIV_NETLIST) $(EQUIV_REFERENCE)
	@mkdir -p $(dir $(EQUIV_MERGED))
	$(call EQUIV_MERGE,$(EQUIV_NETLIST)) > $(EQUIV_MERGED)
	$(EQUIV_ENV) bash tools/eqcheck_pair.sh $(EQUIV_MERGED) $(EQUIV_NETLIST) $(EQUIV_MERGE_DIR)
	$(EQUIV_ENV) bash tools/eqcheck.sh $(EQUIV_MERGED) $(EQUIV_DIR) $(NUM_GROUPS)

# Plant two faults in copies of the final netlist, each of which the proof
# must stop at: an inverted register input behind a gate copy, which eqcheck
# must find, and a gate copy on another gate's enable, which the merge must
# refuse and the proof of the merge must not pass
EQUIV_INJECT = $(BUILD)/equiv_inject
EQUIV_INVERTED = u_output.gen_pair[1].data_q[100]$$_DFF_P_

equiv-inject: $(EQUIV_NETLIST) $(EQUIV_REFERENCE)
	@mkdir -p $(EQUIV_INJECT)
	$(PYTHON) scripts/plant_netlist_fault.py $(EQUIV_NETLIST) --invert '$(EQUIV_INVERTED)' D > $(EQUIV_INJECT)/inverted.v
	$(call EQUIV_MERGE,$(EQUIV_INJECT)/inverted.v) > $(EQUIV_INJECT)/inverted_merged.v
	@if $(EQUIV_ENV) bash tools/eqcheck.sh $(EQUIV_INJECT)/inverted_merged.v $(EQUIV_INJECT)/inverted $(NUM_GROUPS); then \
	  echo 'equiv-inject: FAIL, the inverted input of $(EQUIV_INVERTED) was proved equal'; exit 1; fi
	@grep -q "NOT-EQUIVALENT (exit 1)" $(EQUIV_INJECT)/inverted/eqcheck.out \
	  || { echo "equiv-inject: FAIL, eqcheck gave no difference for the inverted input"; exit 1; }
	@echo 'equiv-inject: the inverted input of $(EQUIV_INVERTED) is caught'
	$(PYTHON) scripts/plant_netlist_fault.py $(EQUIV_NETLIST) --connect clkgate_copy_0 ENA \
	  'u_config.u_gate_r5.u_cell' ENA > $(EQUIV_INJECT)/enable.v
	@if $(call EQUIV_MERGE,$(EQUIV_INJECT)/enable.v) > $(EQUIV_INJECT)/enable_merged.v 2> $(EQUIV_INJECT)/enable.log; then \
	  echo "equiv-inject: FAIL, the merge took clkgate_copy_0 on another enable"; exit 1; fi
	@grep "differ at ENA" $(EQUIV_INJECT)/enable.log \
	  || { cat $(EQUIV_INJECT)/enable.log; echo "equiv-inject: FAIL, the merge stopped for another reason"; exit 1; }
	$(call EQUIV_MERGE,$(EQUIV_NETLIST)) > $(EQUIV_INJECT)/merged.v
	@if $(EQUIV_ENV) bash tools/eqcheck_pair.sh $(EQUIV_INJECT)/merged.v $(EQUIV_INJECT)/enable.v $(EQUIV_INJECT)/pair; then \
	  echo "equiv-inject: FAIL, the proof of the merge passed clkgate_copy_0 on another enable"; exit 1; fi
	@echo "equiv-inject: PASS, both planted faults are caught"

# Show the checker's limit on the small case of one clock gate and its copy:
# the netlist without the copy and the one with the copy merged must prove,
# and the one with the copy is shown with its verdict, which was INCONCLUSIVE
# with eqcheck 0.14.0
EQUIV_CASE = tests/cases/equiv_copy
EQUIV_CASE_DIR = $(BUILD)/equiv_case
EQUIV_CASE_RTL = $(EQUIV_CASE)/gate_copy_gate.sv $(EQUIV_CASE)/gate_copy.sv

equiv-copy-case:
	@mkdir -p $(EQUIV_CASE_DIR)
	@echo "equiv-copy-case: without the copy"
	@$(EQUIV_ENV) bash tools/eqcheck_case.sh gate_copy $(EQUIV_CASE)/netlist.v $(EQUIV_CASE_DIR)/plain $(EQUIV_CASE_RTL)
	@echo "equiv-copy-case: with the copy"
	@$(EQUIV_ENV) bash tools/eqcheck_case.sh gate_copy $(EQUIV_CASE)/netlist_copy.v $(EQUIV_CASE_DIR)/copy $(EQUIV_CASE_RTL) \
	  || echo "equiv-copy-case: no proof with the copy (exit $$?)"
	@echo "equiv-copy-case: with the copy merged"
	@$(PYTHON) scripts/clock_reduce.py $(EQUIV_CASE)/netlist_copy.v --reference $(EQUIV_CASE)/netlist.v \
	  --copies 'clkgate_copy_[0-9]+' --liberty $(EQUIV_LIBS) > $(EQUIV_CASE_DIR)/netlist_merged.v
	@$(EQUIV_ENV) bash tools/eqcheck_case.sh gate_copy $(EQUIV_CASE_DIR)/netlist_merged.v $(EQUIV_CASE_DIR)/merged $(EQUIV_CASE_RTL)
	@echo "equiv-copy-case: PASS"

# The synthesized netlist, with the stages of its own run as hints
equiv-synth: $(SYNTH_NETLIST)
	$(EQUIV_ENV) bash tools/eqcheck.sh $(SYNTH_NETLIST) $(BUILD)/equiv_synth $(NUM_GROUPS) $(SYNTH_DIR)/stages

# Simulation
# $(call SIM_RUN,TOP,FILES,PLUSARGS,LOG) compiles and runs one testbench run.
# A run passes only if the simulator exits 0 and the log ends the run with
# BENCH PASS and holds no BENCH FAIL.
SIM_SEED ?= 1
SIM_RUN = { mkdir -p $(dir $(4)); echo "bench: $(3)"; \
  $(POPPY) sim --top $(1) --seed $(SIM_SEED) $(2) $(3) > $(4) 2>&1 \
  && grep -q "BENCH PASS" $(4) && ! grep -q "BENCH FAIL" $(4); } \
  || { tail -n 20 $(4); echo "bench: FAIL $(3), log in $(4)"; false; }
