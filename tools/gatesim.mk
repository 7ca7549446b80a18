# Requena-FXS netlist simulations: four states and scan shift

# Defaults for a make call without the top Makefile
PYTHON ?= python3
BUILD ?= build/fxs
POPPY ?= poppy
SIM_SEED ?= 1
SIM_THREADS ?= 3
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
RTL_MODELS ?= $(sort $(wildcard rtl/models/*.v))

.PHONY: fourstate-sim scan-sim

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
