# Requena-FXS clock and reset simulations

POPPY ?= poppy
SIM_SEED ?= 1
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
RTL_MODELS ?= $(sort $(wildcard rtl/models/*.v))

FUNCTION_DIR = build/function
FUNCTION_TOP = fxs_clock_reset_tb
FUNCTION_FILES = $(RTL_FILES) $(RTL_MODELS) model/fxs_ref_pkg.sv tb/fxs_tb_pkg.sv tb/fxs_clock_reset_tb.sv
FUNCTION_RUNS = clockswitch resetalone resetfirst resetmin resettransfer
FUNCTION_RANDOM_STARTS = hi lo test
FUNCTION_RANDOM_SEEDS ?= 1 2 3
FUNCTION_LOGS = $(foreach run,$(FUNCTION_RUNS),$(FUNCTION_DIR)/$(run).log) \
  $(foreach start,$(FUNCTION_RANDOM_STARTS),$(foreach seed,$(FUNCTION_RANDOM_SEEDS),\
    $(FUNCTION_DIR)/resetrandom_$(start)_$(seed).log))
FUNCTION_THREADS ?= 2
FUNCTION_TIMEOUT ?= 120

# The simulator's own options: its thread limits, and the random two-state
# start of the design for resetrandom (seed in $$seed of the recipe)
FUNCTION_OPTIONS = --threads $(FUNCTION_THREADS) --build-threads $(FUNCTION_THREADS)
FUNCTION_RANDOM_OPTIONS = --two-state=random:$$seed --two-state-module fxs_top

# $(call FUNCTION_RUN,NAME,ARGUMENTS) runs the testbench once, log in
# $(FUNCTION_DIR)/NAME.log. A run passes only if the simulator exits 0 within
# the time-out and the log holds BENCH PASS and no BENCH FAIL.
FUNCTION_RUN = { echo "function: $(1)"; \
  timeout $(FUNCTION_TIMEOUT) $(POPPY) sim --top $(FUNCTION_TOP) --seed $(SIM_SEED) $(FUNCTION_OPTIONS) \
    $(FUNCTION_FILES) $(2) > $(FUNCTION_DIR)/$(1).log 2>&1 \
  && grep -q "BENCH PASS" $(FUNCTION_DIR)/$(1).log && ! grep -q "BENCH FAIL" $(FUNCTION_DIR)/$(1).log; } \
  || { grep -E "ERROR|Assert" $(FUNCTION_DIR)/$(1).log | head -n 8; tail -n 3 $(FUNCTION_DIR)/$(1).log; \
       echo "function: FAIL $(1), log in $(FUNCTION_DIR)/$(1).log"; false; }

.PHONY: function-sim function-sim-inject

function-sim:
	@mkdir -p $(FUNCTION_DIR)
	@passed=0; failed=0; \
	for run in $(FUNCTION_RUNS); do \
	  if $(call FUNCTION_RUN,$$run,+test=$$run); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	for start in $(FUNCTION_RANDOM_STARTS); do \
	  for seed in $(FUNCTION_RANDOM_SEEDS); do \
	    if $(call FUNCTION_RUN,resetrandom_$${start}_$$seed,+test=resetrandom +start=$$start $(FUNCTION_RANDOM_OPTIONS)); \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	for log in $(FUNCTION_LOGS); do \
	  sed -n "s|^RESULT|function: $$(basename $$log .log)|p" $$log; \
	done; \
	echo "function: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each checker of the testbench fed a fault, as run/fault/message. A case
# passes when its run fails and the log shows that checker's message.
FUNCTION_INJECTS = \
  clockswitch/runt/phase: \
  clockswitch/short/phase: \
  clockswitch/late/switch.time: \
  clockswitch/stuck/clock.source: \
  resetalone/flags/reset.flags: \
  resetalone/bypass/core.reset: \
  resetmin/release/domain.release: \
  resetmin/bound/core.release: \
  resetmin/noreset/REG_READ.*seen.*expected \
  resetfirst/first/first.access: \
  resetrandom/known/control.output: \
  resetmin/hang/watchdog: \
  nosuchrun/none/unknown.run

function-sim-inject:
	@mkdir -p $(FUNCTION_DIR)
	@failed=0; \
	for case in $(FUNCTION_INJECTS); do \
	  run=$${case%%/*}; rest=$${case#*/}; fault=$${rest%%/*}; message=$${rest#*/}; \
	  log=$(FUNCTION_DIR)/inject_$${run}_$$fault.log; \
	  extra=""; seed=1; \
	  if [ $$run = clockswitch ]; then extra="+rounds=2"; fi; \
	  if [ $$run = resetrandom ]; then extra="$(FUNCTION_RANDOM_OPTIONS)"; fi; \
	  if [ $$fault = hang ]; then extra="+watchdog_us=5"; fi; \
	  timeout $(FUNCTION_TIMEOUT) $(POPPY) sim --top $(FUNCTION_TOP) --seed $(SIM_SEED) $(FUNCTION_OPTIONS) \
	    $(FUNCTION_FILES) +test=$$run +inject=$$fault $$extra > $$log 2>&1; \
	  if grep -q "BENCH PASS" $$log || ! grep -q "BENCH FAIL" $$log; then \
	    echo "inject: $$fault in $$run was not caught, log in $$log"; failed=$$((failed + 1)); \
	  elif ! grep -q -E "$$message" $$log; then \
	    echo "inject: $$fault in $$run failed without the message $$message, log in $$log"; failed=$$((failed + 1)); \
	  else \
	    echo "inject: $$fault in $$run caught: $$(grep -m 1 -E "$$message" $$log | cut -c 1-150)"; \
	  fi; \
	done; \
	test $$failed -eq 0
