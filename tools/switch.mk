# Requena-FXS clock switching on the routed netlist with SDF delays

SWITCH_TOP = fxs_switch_sdf_tb
SWITCH_CORNERS = SS FF
SWITCH_OFFSETS ?= 32
SWITCH_TIMEOUT ?= 1200
SWITCH_THREADS ?= 3

# The slow corner takes the late delays of its SDF and the fast corner the
# early ones. Timing checks are off, so that a synchronizer that samples a
# changing request resolves as the event order gives instead of going
# unknown. The cell models set 10 ps precision, which is too coarse for the
# phases, so every module runs at 10 fs.
SWITCH_MTM_SS = max
SWITCH_MTM_FF = min
SWITCH_OPTIONS = --threads 1 --build-threads $(SWITCH_THREADS) --timescale-override 1ns/10fs -notimingchecks

# Poppy treats the cells' path delays as inertial: a pulse shorter than the
# path delay never leaves the cell (a 15 ps pulse into a 20 ps inverter was
# seen to vanish). It has no option for transport delays or pulse limits, but
# it takes PATHPULSE from the SDF, so the runs read the copy whose clock
# network has every limit at zero. SWITCH_SDF=fxs.sdf runs the plain delays.
SWITCH_SDF ?= fxs_pulse.sdf

# $(call SWITCH_SIM,CORNER,NETLIST,LOG,PLUSARGS) runs the sweep once
SWITCH_SIM = timeout $(SWITCH_TIMEOUT) $(POPPY) sim --top $(SWITCH_TOP) --seed $(SIM_SEED) $(SWITCH_OPTIONS) \
  -sdf $(SWITCH_MTM_$(1)):$(SWITCH_TOP).dut=$(SWITCH_DIR)/$(1)/$(SWITCH_SDF) +incdir+$(dir $(SWITCH_PROBES)) \
  $(CELL_MODELS) $(MACRO_MODELS) $(2) tb/$(SWITCH_TOP).sv +corner=$(1) +offsets=$(SWITCH_OFFSETS) $(4) > $(3) 2>&1

# $(call SWITCH_ANNOTATED,LOG) fails unless the simulator matched every cell
# of the SDF and read it without a parse error
SWITCH_ANNOTATED = grep -q -E "^\[sdf\] .*cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\).*parse errors 0" $(1) \
  || { echo "switch: the SDF was not annotated in full, see the [sdf] line of $(1)"; false; }

SWITCH_INPUTS = $(CELL_MODELS) $(SWITCH_PROBES) $(foreach corner,$(SWITCH_CORNERS),$(SWITCH_DIR)/$(corner)/$(SWITCH_SDF))

.PHONY: switch-sdf switch-sdf-inject

# Every switch at both corners; figures in switch.csv
switch-sdf: $(SWITCH_INPUTS)
	@failed=0; \
	for corner in $(SWITCH_CORNERS); do \
	  log=$(SWITCH_DIR)/$$corner/switch.log; \
	  echo "switch: $$corner, $(SWITCH_OFFSETS) offsets on $(SWITCH_NETLIST), log in $$log"; \
	  start=$$(date +%s); \
	  if [ $$corner = SS ]; then $(call SWITCH_SIM,SS,$(SWITCH_NETLIST),$$log,); \
	  else $(call SWITCH_SIM,FF,$(SWITCH_NETLIST),$$log,); fi; \
	  status=$$?; \
	  $(call SWITCH_ANNOTATED,$$log) || status=1; \
	  echo "switch: $$corner took $$(( $$(date +%s) - start )) s, exit $$status"; \
	  grep "^RESULT" $$log; grep -m 6 "^ERROR" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^SWITCH PASS" $$log || grep -q "^SWITCH FAIL" $$log; then \
	    echo "switch: FAIL at $$corner"; failed=$$((failed + 1)); fi; \
	done; \
	$(PYTHON) scripts/switch_summary.py --offsets $(SWITCH_OFFSETS) --csv $(SWITCH_DIR)/switch.csv \
	  $(foreach corner,$(SWITCH_CORNERS),$(SWITCH_DIR)/$(corner)/switch.log) || failed=$$((failed + 1)); \
	test $$failed -eq 0

# Each checker fed a fault, as fault/message: a netlist copy with the fault
# planted, or the unchanged netlist with a plusarg. A case passes when its
# run fails with that checker's message.
SWITCH_INJECTS ?= \
  enable_on/clock.source:.core_clk.rose.from.clk_lo \
  stage_removed/synchronizer:.hi.to.lo \
  running_bypassed/synchronizer:.hi.to.lo \
  enable_high/phase.core_clk: \
  request_stuck/switch.time:.hi.to.lo \
  enable_open/unknown.clock.core_clk: \
  +inject=enabled/drained: \
  +inject=gates_closed/no.clock.[a-z_]*_gated_[a-z]*: \
  combine_glitch/phase.core_clk:.high.phase

switch-sdf-inject: $(SWITCH_INPUTS) $(foreach fault,$(SWITCH_FAULT_NAMES),$(SWITCH_DIR)/faults/$(fault).v)
	@failed=0; \
	for case in $(SWITCH_INJECTS); do \
	  fault=$${case%%/*}; message=$${case#*/}; \
	  case $$fault in \
	    +*) netlist=$(SWITCH_NETLIST); plusarg=$$fault; name=$${fault#+inject=} ;; \
	    *) netlist=$(SWITCH_DIR)/faults/$$fault.v; plusarg=""; name=$$fault ;; \
	  esac; \
	  log=$(SWITCH_DIR)/faults/$$name.log; \
	  $(call SWITCH_SIM,SS,$$netlist,$$log,$$plusarg); \
	  if ! ( $(call SWITCH_ANNOTATED,$$log) ); then \
	    failed=$$((failed + 1)); \
	  elif grep -q "^SWITCH PASS" $$log || ! grep -q "^SWITCH FAIL" $$log; then \
	    echo "inject: $$name was not caught, log in $$log"; failed=$$((failed + 1)); \
	  elif ! grep -q -E "$$message" $$log; then \
	    echo "inject: $$name failed without the message $$message, log in $$log"; failed=$$((failed + 1)); \
	  else \
	    echo "inject: $$name caught at $$(grep -m 1 -E "$$message" $$log | cut -c 1-160)"; \
	    grep "^RESULT failures" $$log | sed "s/^/inject: $$name: /"; \
	  fi; \
	done; \
	test $$failed -eq 0
