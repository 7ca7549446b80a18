# Requena-FXS netlist simulations: four states and scan shift

# Defaults for a make call without the top Makefile
PYTHON ?= python3
BUILD ?= build/fxs
POPPY ?= poppy
SIM_SEED ?= 1
SIM_THREADS ?= 3
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
RTL_MODELS ?= $(sort $(wildcard rtl/models/*.v))

.PHONY: fourstate-sim scan-sim scan-capture scan-capture-inject

# Netlist simulations
#
# The kit ships behavioural models of its RVT cells only. The netlist mixes
# RVT, LVT and SLVT cells of the same functions, so each flavour gets a copy
# of the RVT models under its own suffix, outside the checkout.
NETLIST ?= $(BUILD)/placed/fxs_top.v
GATESIM_DIR = build/gatesim
KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(foreach flavour,R L SL,$(GATESIM_DIR)/cells/asap7_$(flavour).v)
MACRO_MODELS = $(sort $(wildcard rtl/models/fake*.v))

$(GATESIM_DIR)/cells/asap7_%.v:
	@mkdir -p $(dir $@)
	@ls $(KIT_CELLS)/asap7sc7p5t_*.v $(KIT_CELLS)/empty.v > /dev/null
	@cat $(KIT_CELLS)/asap7sc7p5t_*.v $(KIT_CELLS)/empty.v | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# $(call GATESIM,TOP,PLUSARGS,LOG,VERDICT) runs one testbench on NETLIST in
# four states without timing. It passes only on exit 0 with VERDICT PASS in
# the log and no VERDICT FAIL.
GATESIM = { test -f $(NETLIST) || { echo "gatesim: no netlist $(NETLIST), give NETLIST=..."; exit 1; }; \
  mkdir -p $(GATESIM_DIR); echo "gatesim: $(1) on $(NETLIST), log in $(3)"; \
  $(POPPY) sim --top $(1) --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    -nospecify --timescale 1ns/1ps $(CELL_MODELS) $(MACRO_MODELS) $(NETLIST) tb/$(1).sv $(2) > $(3) 2>&1 \
  && grep -q "^$(4) PASS" $(3) && ! grep -q "$(4) FAIL" $(3); } \
  || { tail -n 20 $(3); echo "gatesim: FAIL $(1) on $(NETLIST)"; exit 1; }

fourstate-sim: $(CELL_MODELS)
	@$(call GATESIM,fxs_fourstate_tb,+seed=$(SIM_SEED),$(GATESIM_DIR)/fourstate.log,FOURSTATE)
	@grep -E "^fourstate: [0-9]+ cycles," $(GATESIM_DIR)/fourstate.log

# The testbench learns each chain's length and inversion, and holds their sum
# to the scan flops that the netlist instantiates
scan-sim: $(CELL_MODELS)
	@test -f $(NETLIST) || { echo "gatesim: no netlist $(NETLIST), give NETLIST=..."; exit 1; }
	@flops=$$(grep -c -E '^\s*SDFH[A-Za-z0-9_]+\s' $(NETLIST) || true); \
	echo "gatesim: $$flops scan flops in $(NETLIST)"; \
	test "$$flops" -gt 0 || { echo "gatesim: FAIL, no scan flops: give a stitched netlist"; exit 1; }; \
	$(call GATESIM,fxs_scan_tb,+seed=$(SIM_SEED) +scan_flops=$$flops,$(GATESIM_DIR)/scan.log,SCAN)
	@grep -E "^scan: [0-9]+ chains," $(GATESIM_DIR)/scan.log

# Scan capture: the expected unload is computed from the Liberty functions of
# CAPTURE_REFERENCE, by default the netlist simulated. The evaluation holds
# the inputs where the testbench holds them at the capture edge, and takes the
# core clock from the root of its tree, whose test mux the shift run checks.
CAPTURE_REFERENCE ?= $(NETLIST)
CAPTURE_SEED ?= $(SIM_SEED)
CAPTURE_DIR = $(GATESIM_DIR)/capture
CAPTURE_LOG ?= $(GATESIM_DIR)/capture.log
CAPTURE_LIBERTY = $(foreach family,AO OA INVBUF SIMPLE SEQ,$(foreach flavour,RVT LVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(flavour)_TT_nldm_*.lib*)))
CAPTURE_CLOCK_ROOT = u_clock.u_test_mux.u_combine.g_nand.u_nand/Y
CAPTURE_HOLD = scan_en=0 test_mode=1 rst_n=1 rate_sel=0 scan_in=0 in_valid=0 in_tag=0 in_oh=0 in_cfg=0 in_data=0

scan-capture: $(CELL_MODELS)
	@test -f $(CAPTURE_REFERENCE) || { echo "gatesim: no netlist $(CAPTURE_REFERENCE)"; exit 1; }
	@test "$(words $(CAPTURE_LIBERTY))" -eq 15 || { echo "gatesim: FAIL, $(words $(CAPTURE_LIBERTY)) of 15 Liberty files"; exit 1; }
	@mkdir -p $(CAPTURE_DIR)
	@rm -f $(CAPTURE_DIR)/pattern_*
	@echo "gatesim: expected capture of $(CAPTURE_REFERENCE), log in $(CAPTURE_DIR)/expected.log"
	@$(PYTHON) scripts/scan_capture.py --netlist $(CAPTURE_REFERENCE) --liberty $(CAPTURE_LIBERTY) \
	  --clock-root $(CAPTURE_CLOCK_ROOT) --hold $(CAPTURE_HOLD) --chains 30 --seed $(CAPTURE_SEED) \
	  --out $(CAPTURE_DIR)/pattern > $(CAPTURE_DIR)/expected.log 2>&1 \
	  || { tail -n 20 $(CAPTURE_DIR)/expected.log; echo "gatesim: FAIL, no expected capture"; exit 1; }
	@grep "^capture:" $(CAPTURE_DIR)/expected.log
	@cycles=$$(sed -n 's/^cycles //p' $(CAPTURE_DIR)/pattern_summary.txt); \
	$(call GATESIM,fxs_scan_capture_tb,+load=$(CAPTURE_DIR)/pattern_load.mem +expected=$(CAPTURE_DIR)/pattern_expect.mem \
	  +care=$(CAPTURE_DIR)/pattern_care.mem +cycles=$$cycles,$(CAPTURE_LOG),CAPTURE)
	@grep -E "^capture: [0-9]+ chains," $(CAPTURE_LOG)

# The capture test on a bad netlist: a copy of NETLIST in which the test
# enable of one clock gate is tied to test_mode. The gate then opens at the
# capture edge with its enable low, so its flops must unload new values where
# the good netlist holds them. The gate is the one that holds the most flops
# at values other than their next ones in the good netlist's expected
# capture (make scan-capture writes the list), so that the fault shows for
# any layout.
CAPTURE_GATES = $(CAPTURE_DIR)/pattern_gates.txt
CAPTURE_FAULT_NETLIST = $(GATESIM_DIR)/capture_fault.v
CAPTURE_FAULT_LOG = $(GATESIM_DIR)/capture_fault.log

scan-capture-inject:
	@test -f $(NETLIST) || { echo "gatesim: no netlist $(NETLIST), give NETLIST=..."; exit 1; }
	@test -s $(CAPTURE_GATES) || { echo "inject: FAIL, no gate list $(CAPTURE_GATES), make scan-capture writes it"; exit 1; }
	@mkdir -p $(GATESIM_DIR)
	@gate=$$(head -n 1 $(CAPTURE_GATES) | cut -d' ' -f1); \
	$(PYTHON) scripts/plant_netlist_fault.py $(NETLIST) --tie "$$gate" SE test_mode > $(CAPTURE_FAULT_NETLIST) \
	  || { echo "inject: FAIL, cannot tie the test enable of $$gate"; exit 1; }; \
	echo "inject: test enable of $$gate tied to test_mode in $(CAPTURE_FAULT_NETLIST)"
	@if $(MAKE) --no-print-directory scan-capture NETLIST=$(CAPTURE_FAULT_NETLIST) CAPTURE_REFERENCE=$(NETLIST) CAPTURE_LOG=$(CAPTURE_FAULT_LOG) \
	  > $(GATESIM_DIR)/capture_inject.log 2>&1; then echo "inject: FAIL, the fault was not caught"; exit 1; fi
	@grep -q "^CAPTURE FAIL" $(CAPTURE_FAULT_LOG) && grep -q "capture: chain .* expected" $(CAPTURE_FAULT_LOG) \
	  || { tail -n 5 $(GATESIM_DIR)/capture_inject.log; echo "inject: FAIL, the run failed without a mismatch"; exit 1; }
	@echo "inject: caught, $$(grep -E '^capture: [0-9]+ chains,' $(CAPTURE_FAULT_LOG) | cut -d, -f4)"

# Switching activity of one testbench run on the netlist, dumped as VCD for
# the power analysis. The run passes only as a testbench run does.
ACTIVITY_RUN ?= +test=workload
ACTIVITY_VCD ?= $(GATESIM_DIR)/activity.vcd
ACTIVITY_LOG = $(basename $(ACTIVITY_VCD)).log
ACTIVITY_BENCH = $(sort $(wildcard model/*.sv)) tb/fxs_tb_pkg.sv tb/fxs_tb.sv

.PHONY: activity-sim
activity-sim: $(CELL_MODELS)
	@test -f $(NETLIST) || { echo "activity: no netlist $(NETLIST), give NETLIST=..."; exit 1; }
	@mkdir -p $(dir $(ACTIVITY_VCD))
	@rm -f $(ACTIVITY_VCD)
	@echo "activity: $(ACTIVITY_RUN) on $(NETLIST), log in $(ACTIVITY_LOG)"
	@$(POPPY) sim --top fxs_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  -nospecify --timescale 1ns/1ps -vcd $(ACTIVITY_VCD) \
	  $(CELL_MODELS) $(MACRO_MODELS) $(NETLIST) $(ACTIVITY_BENCH) $(ACTIVITY_RUN) > $(ACTIVITY_LOG) 2>&1 \
	  && grep -q "BENCH PASS" $(ACTIVITY_LOG) && ! grep -q "BENCH FAIL" $(ACTIVITY_LOG) && test -s $(ACTIVITY_VCD) \
	  || { tail -n 20 $(ACTIVITY_LOG); echo "activity: FAIL $(ACTIVITY_RUN) on $(NETLIST)"; exit 1; }
	@grep -E "^FIGURE" $(ACTIVITY_LOG)
