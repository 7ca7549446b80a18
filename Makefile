# Requena-FXS build

PYTHON ?= python3
BUILD = build/fxs
NUM_GROUPS ?= 16
THREADS = 8
RTL_FILES = $(sort $(wildcard rtl/*.sv))
RTL_MODELS = $(sort $(wildcard rtl/models/*.v))
FLOW_SDC = sdc/fxs_flow.sdc
MODE_SDCS = sdc/fxs_hi.sdc sdc/fxs_lo.sdc sdc/fxs_shift.sdc sdc/fxs_capture.sdc
FLOW_WORK = $(BUILD)/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/fxs_top/base
STAMPS = $(BUILD)/stamps

# Synthesis redoes when the content of its inputs changes
SYNTH_DEPS = $(STAMPS)/synth.hash

# Tools: synthesis, equivalence, the router and the simulator
include tools/tools.mk
include tools/function.mk
include tools/gatesim.mk
include tools/assert.mk

.PHONY: ci script-tests clock-reduce-test signoff-function mutants-seed2 signoff-early signoff-layout place-timing synth-def
.PHONY: all floorplan place cts route final model bench ci-flow check-floorplan check-floorplan-test picture picture-units FORCE
all: final

# Layout flow
#
# The flow's own make redoes a stage whenever a file before it is newer. Here
# each stage waits instead on a stamp that changes only with the content of
# its inputs, and the flow is called for exactly the stages whose stamps moved.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  OPENROAD_EXE=$(ROUTER_EXE) \
  NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
  SDC_FILE=$(CURDIR)/$(FLOW_SDC) \
  $(FLOW_TOOL_VARS) \
  -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v \
  -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc

STAMP = $(PYTHON) scripts/stamp.py

$(STAMPS)/synth.hash: FORCE
	$(STAMP) $@ $(SYNTH_INPUTS) --settings flow/config.mk:none

$(STAMPS)/netlist.hash: $(SYNTH_NETLIST) FORCE
	$(STAMP) $@ $(SYNTH_NETLIST) sdc/fxs_common.sdc $(FLOW_SDC) --settings flow/config.mk:none

$(STAMPS)/floorplan.hash: $(STAMPS)/netlist.hash FORCE
	$(STAMP) $@ $< flow/strip.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/post_floorplan.tcl flow/scan_swap.tcl \
	  --settings flow/config.mk:floorplan

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	$(STAMP) $@ $< flow/scan_stitch.tcl flow/place_repair.tcl --settings flow/config.mk:place

$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(STAMP) $@ $< flow/pre_cts.tcl flow/clock_trunk.tcl flow/gated_trees.tcl flow/post_cts.tcl flow/trunk_balance.tcl flow/clock_sizes.tcl flow/clock_sizes.txt tools/cts_estimate.tcl --settings flow/config.mk:cts

$(STAMPS)/route.hash: $(STAMPS)/cts.hash FORCE
	$(STAMP) $@ $< --settings flow/config.mk:route

$(STAMPS)/final.hash: $(STAMPS)/route.hash FORCE
	$(STAMP) $@ $< flow/pre_final.tcl flow/layer_rc.tcl flow/clock_eco.tcl flow/clock_eco.txt --settings flow/config.mk:final

# Each stage saves its database, and the next starts from it
$(FLOW_RESULTS)/1_synth.odb: $(STAMPS)/netlist.hash
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/floorplan.hash
	$(FLOW) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(STAMPS)/place.hash
	$(FLOW) do-place
	$(FLOW) 3_place.odb.def

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts.hash
	$(FLOW) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/route.hash
	$(FLOW) do-route

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(STAMPS)/final.hash
	$(FLOW) do-finish
	$(FLOW) do-gds

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds

# Units by colour on the routed layout, with the clock tree above the leaves
UNITS_DEF ?= $(FLOW_RESULTS)/6_final.def
picture-units:
	@test -f $(UNITS_DEF) || { echo "picture-units: $(UNITS_DEF) is missing, make final builds it"; exit 1; }
	LAYOUT_DEF=$(UNITS_DEF) LAYOUT_IMAGE=$(CURDIR)/$(BUILD)/place_units.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init -threads $(THREADS) scripts/unit_picture.tcl

# Floorplan and scan targets, held to the placed layout
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.odb.def \
	  --config flow/config.mk --netlist $(SYNTH_NETLIST)

picture: $(FLOW_RESULTS)/3_place.odb
	LAYOUT_DEF=$(FLOW_RESULTS)/3_place.odb.def LAYOUT_IMAGE=$(CURDIR)/$(BUILD)/fxs_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -threads $(THREADS) scripts/layout_picture.tcl

# The floorplan check on its own good and bad layouts
check-floorplan-test:
	$(PYTHON) tests/test_check_floorplan.py

# Continuous integration: the flow at full size through routing and GDS
ci-flow: place check-floorplan final

# Timing of the placed layout in hi and lo at the slow corner
place-timing: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(BUILD)/reports
	for mode in hi lo; do \
	  ODB=$(FLOW_RESULTS)/3_place.odb MODE=$$mode MODE_SDC=sdc/fxs_$$mode.sdc \
	    $(ROUTER_EXE) -exit -no_init -threads $(THREADS) scripts/place_timing.tcl > $(BUILD)/reports/place_timing_$$mode.log 2>&1 \
	    || { tail -n 20 $(BUILD)/reports/place_timing_$$mode.log; exit 1; }; \
	  grep -E "^(wns|tns|worst slack)|violating" $(BUILD)/reports/place_timing_$$mode.log; \
	done

# Netlist of the placed layout, for equivalence against the RTL
PLACED_NETLIST = $(BUILD)/placed/fxs_top.v
$(PLACED_NETLIST): $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(dir $@)
	LAYOUT_DEF=$(FLOW_RESULTS)/3_place.odb.def LAYOUT_VERILOG=$(CURDIR)/$@ \
	  openroad -exit -no_init -threads $(THREADS) scripts/def_to_verilog.tcl

# Unplaced layout of the synthesized netlist, for a crossing check of changed RTL
SYNTH_DEF = $(BUILD)/synth/fxs_top.def
synth-def: $(SYNTH_DEF)
$(SYNTH_DEF): $(SYNTH_NETLIST)
	NETLIST_VERILOG=$(CURDIR)/$< NETLIST_DEF=$(CURDIR)/$@ \
	  openroad -exit -no_init -threads $(THREADS) scripts/verilog_to_def.tcl

# Sign-off groups that need no layout, then the early checks on the placed layout
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants
signoff-function:
	signoff run signoff/fxs.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/function

# The second mutant draw, repeated on the RTL of each release
mutants-seed2:
	signoff run signoff/fxs.toml --only mutants --seed 2 -j $(THREADS) --out build/signoff/mutants-seed2

signoff-early: $(FLOW_RESULTS)/3_place.odb
	signoff run signoff/fxs.toml --early $(FLOW_RESULTS)/3_place.odb.def --out build/signoff/early

# Sign-off groups on the routed layout: macros, supplies, routes and router
# DRC, parasitics, slack and the proofs of the final netlist. A miss passes
# only where signoff/pending lists it. The constraint audit of a whole run
# takes over an hour, so the constraint checks run here on the placed layout
# (signoff-early).
#
# Prove the final netlist with the sign-off command's equiv and rtl checks.
SIGNOFF_LAYOUT = placement,macros,grid,routing,parasitics,slack,equiv,rtl
signoff-layout: $(FLOW_RESULTS)/6_final.gds
	signoff run signoff/fxs.toml --only $(SIGNOFF_LAYOUT) --out build/signoff/layout

# The test command of continuous integration
ci: script-tests function-sim bench-assert bench-assert-inject signoff-function ci-flow signoff-early signoff-layout
	$(MAKE) --no-print-directory fourstate-final scan-final
	$(MAKE) equiv-synth
	$(MAKE) equiv

# The project's checks on their own good and bad inputs
script-tests: check-floorplan-test check-views-test check-liberty-test targets-test check-sdc-test stage-check-test \
  switch-probes-test sdf-pulse-test clock-reduce-test

# The merge of clock gate copies ahead of the equivalence proof, on its own
# good and bad netlists
clock-reduce-test:
	$(PYTHON) tests/test_clock_reduce.py

# Protocol models, by their own make fragment where there is one
ifeq ($(wildcard murphi/model.mk),)
model:
	bash murphi/run.sh
else
include murphi/model.mk
endif

# Testbench runs
BENCH_FILES = $(RTL_FILES) $(RTL_MODELS) $(sort $(wildcard model/*.sv)) tb/fxs_tb_pkg.sv tb/fxs_tb.sv
BENCH_TESTS = config overhead calswitch skew16 bankcase smallgroups backtoback cfgsat flush reset \
  rateswitch workload
# Extra plusargs for every run, such as +verbose or +seed=N
BENCH_OPTIONS ?=
bench:
	@passed=0; failed=0; \
	for test in $(BENCH_TESTS); do \
	  if $(call SIM_RUN,fxs_tb,$(BENCH_FILES),+test=$$test $(BENCH_OPTIONS),$(BUILD)/bench/$$test.log); then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:

# Hand-off views
#
# Each timing model is written in a session of its own with one corner
# loaded, because with both loaded every model gets the slow corner's
# clock-to-output.
VIEWS = $(BUILD)/views
VIEW_LAYOUT = $(FLOW_RESULTS)
VIEW_CORNERS = SS TT FF
VIEW_MODES = hi lo shift capture
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/fxs_top_$(corner).spef)
VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/fxs_top_$(mode)_$(corner).lib))
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEWS)/sdc/fxs_$(mode).sdc)
VIEW_FILES = $(VIEWS)/fxs_top.gds $(VIEWS)/fxs_top.lef $(VIEWS)/fxs_top_pins.csv $(VIEW_SPEFS) $(VIEW_LIBS) \
  $(addsuffix .gz,$(VIEW_LIBS)) $(VIEW_SDCS)
VIEW_RUN = VIEW_ODB=$(VIEW_LAYOUT)/6_final.odb VIEW_DIR=$(VIEWS) \
  $(ROUTER_EXE) -exit -no_init -threads $(THREADS) scripts/views.tcl

.PHONY: views check-views-test check-sdc check-sdc-test
views: $(VIEW_FILES)
	rm -f $(filter-out $(VIEW_SDCS),$(wildcard $(VIEWS)/sdc/*.sdc))
	$(PYTHON) scripts/check_views.py --views $(VIEWS) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES)
	$(MAKE) --no-print-directory check-sdc

$(VIEWS)/fxs_top.gds: $(VIEW_LAYOUT)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/fxs_top_pins.csv: $(VIEW_LAYOUT)/6_final.gds scripts/pin_table.py
	mkdir -p $(VIEWS)
	$(PYTHON) scripts/pin_table.py --def $(VIEW_LAYOUT)/6_final.def --csv $@

$(VIEWS)/fxs_top.lef $(VIEWS)/fxs_top.v $(VIEWS)/fxs_top_pg.v &: $(VIEW_LAYOUT)/6_final.gds scripts/views.tcl
	mkdir -p $(VIEWS)/logs
	VIEW_STEP=layout $(VIEW_RUN) > $(VIEWS)/logs/layout.log 2>&1 \
	  || { tail -n 20 $(VIEWS)/logs/layout.log; exit 1; }

$(VIEWS)/fxs_top_%.spef: $(VIEW_LAYOUT)/6_final.gds scripts/views.tcl
	mkdir -p $(VIEWS)/logs
	VIEW_STEP=parasitics VIEW_CORNER=$* $(VIEW_RUN) > $(VIEWS)/logs/parasitics_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS)/logs/parasitics_$*.log; exit 1; }

$(VIEW_LIBS): $(VIEWS)/fxs_top_%.lib: $(VIEW_SPEFS) $(MODE_SDCS) sdc/fxs_common.sdc scripts/views.tcl
	VIEW_STEP=timing VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	  VIEW_SDC=sdc/fxs_$(firstword $(subst _, ,$*)).sdc $(VIEW_RUN) > $(VIEWS)/logs/timing_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS)/logs/timing_$*.log; exit 1; }
	grep -E "^(views:|wns|tns|worst slack)" $(VIEWS)/logs/timing_$*.log

# Hand-off constraints
#
# Each mode's port delays count from the register that the sign-off
# command's SDC procedures find nearest the mean clock arrival at every
# corner. That pin is found in a session on the final layout with its
# parasitics at all three corners, and the mode's constraints are then
# written out as plain SDC around it. Each session takes about five minutes
# and 5 GB, so run make views with -j to take the modes side by side.
$(VIEWS)/reference/%.tsv: $(VIEW_SPEFS) sdc/fxs_%.sdc sdc/fxs_common.sdc scripts/handoff_reference.tcl
	mkdir -p $(dir $@) $(VIEWS)/logs
	HANDOFF_MODE=$* HANDOFF_SDC=sdc/fxs_$*.sdc HANDOFF_DEF=$(VIEW_LAYOUT)/6_final.def HANDOFF_SPEF_DIR=$(VIEWS) \
	  HANDOFF_OUT=$@ openroad -exit -no_init -threads $(THREADS) scripts/handoff_reference.tcl \
	  > $(VIEWS)/logs/reference_$*.log 2>&1 || { tail -n 20 $(VIEWS)/logs/reference_$*.log; exit 1; }
	grep "^handoff_reference:" $(VIEWS)/logs/reference_$*.log

.PRECIOUS: $(VIEWS)/reference/%.tsv

$(VIEWS)/sdc/fxs_%.sdc: sdc/fxs_%.sdc sdc/fxs_common.sdc $(VIEWS)/reference/%.tsv scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py --sdc $< --reference $(VIEWS)/reference/$*.tsv --out $@

# Each hand-off constraint file read alone with the netlist and Liberty
SDC_CHECK_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_32x46 fakeram7_64x256, \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
check-sdc: $(VIEW_SDCS) $(VIEWS)/fxs_top.v
	$(PYTHON) scripts/check_sdc.py $(VIEW_SDCS) --netlist $(VIEWS)/fxs_top.v --lib $(SDC_CHECK_LIBS) \
	  --out $(VIEWS)/sdc_check

# The constraint writer and check on their own good and bad inputs
check-sdc-test:
	$(PYTHON) tests/test_check_sdc.py

# Compress each timing model without a name or time stamp, so that the same
# model always gives the same file
$(VIEWS)/%.lib.gz: $(VIEWS)/%.lib
	gzip -n -9 -c $< > $@

# Copy the abstract, the constraints and the timing models into views/, where
# they are committed. Sign-off compares them with those just built.
.PHONY: update-views
update-views: views
	mkdir -p views/sdc
	cp $(VIEWS)/fxs_top.lef views/
	rm -f views/sdc/*.sdc
	cp $(VIEW_SDCS) views/sdc/
	cp $(addsuffix .gz,$(VIEW_LIBS)) views/

# The view check on its own good and bad views
check-views-test:
	$(PYTHON) tests/test_check_views.py

# Timing models against the block's own timing
#
# A sample of each model's arcs is timed on the final layout with the same
# parasitics and constraints, in one router session for each mode and corner.
LIBERTY_DIR = $(BUILD)/liberty
LIBERTY_CORNERS = SS FF

.PHONY: check-liberty check-liberty-test
check-liberty: $(VIEW_LIBS)
	mkdir -p $(LIBERTY_DIR)
	@status=0; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(LIBERTY_CORNERS); do \
	    name=$${mode}_$${corner}; \
	    rm -f $(LIBERTY_DIR)/$$name.tsv; \
	    $(PYTHON) scripts/check_liberty.py sample --lib $(VIEWS)/fxs_top_$$name.lib --mode $$mode \
	      --arcs $(LIBERTY_DIR)/$$name.arcs || { status=1; continue; }; \
	    LIBERTY_CORNER=$$corner LIBERTY_ODB=$(VIEW_LAYOUT)/6_final.odb LIBERTY_SPEF=$(VIEWS)/fxs_top_$$corner.spef \
	      LIBERTY_SDC=sdc/fxs_$$mode.sdc LIBERTY_ARCS=$(LIBERTY_DIR)/$$name.arcs LIBERTY_OUT=$(LIBERTY_DIR)/$$name.tsv \
	      $(ROUTER_EXE) -exit -no_init -threads $(THREADS) scripts/liberty_sta.tcl > $(LIBERTY_DIR)/$$name.log 2>&1 \
	      || { tail -n 20 $(LIBERTY_DIR)/$$name.log; echo "check_liberty: timing of $$name failed"; status=1; continue; }; \
	    $(PYTHON) scripts/check_liberty.py compare --lib $(VIEWS)/fxs_top_$$name.lib --mode $$mode \
	      --arcs $(LIBERTY_DIR)/$$name.arcs --timing $(LIBERTY_DIR)/$$name.tsv || status=1; \
	  done; \
	done; \
	exit $$status

# The model check on its own good and bad inputs
check-liberty-test:
	$(PYTHON) tests/test_check_liberty.py

# Power of the final layout in hi and lo
#
# Three runs are simulated on the final netlist: the workload in hi as the
# sign-off command runs it, and the linecard load in lo and in hi. Each run's
# activity is read into the router with the typical corner's parasitics.
POWER_DIR = $(BUILD)/power
POWER_RUNS = workload_hi linecard_lo linecard_hi
POWER_ARGS_workload_hi = +test=workload
POWER_ARGS_linecard_lo = +test=workload +linecard
POWER_ARGS_linecard_hi = +test=workload +linecard +linecard_rate=hi

.PHONY: power
power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).txt)
	@grep -h -E "^power:|^Total|^Sequential|^Combinational|^Clock|^Macro" $^

$(POWER_DIR)/%.vcd: $(FLOW_RESULTS)/6_final.v tb/fxs_tb.sv
	$(MAKE) --no-print-directory activity-sim NETLIST=$< ACTIVITY_RUN="$(POWER_ARGS_$*)" ACTIVITY_VCD=$@

$(POWER_DIR)/%.txt: $(POWER_DIR)/%.vcd $(VIEWS)/fxs_top_TT.spef scripts/power.tcl
	POWER_MODE=$(lastword $(subst _, ,$*)) POWER_CORNER=TT POWER_ODB=$(FLOW_RESULTS)/6_final.odb \
	  POWER_SPEF=$(VIEWS)/fxs_top_TT.spef POWER_SDC=sdc/fxs_$(lastword $(subst _, ,$*)).sdc \
	  POWER_VCD=$< POWER_SCOPE=fxs_tb/dut \
	  $(ROUTER_EXE) -exit -no_init -threads $(THREADS) scripts/power.tcl > $(POWER_DIR)/$*_power.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/$*_power.log; exit 1; }
	mv $(POWER_DIR)/$*_power.log $@

# Project measurements of the final layout
#
# The clock report times the tree in hi and lo at every corner, in three
# router sessions side by side. The target check reads those reports with the
# final DEF and the settings, and fails on a target missed or an input unread.
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
CLOCK_DIR = $(BUILD)/clock
CLOCK_MODES = hi lo
CLOCK_CORNERS = slow fast typical
CLOCK_REPORTS = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(mode)_$(corner).txt))
CLOCK_SPEF = $(firstword $(wildcard $(FLOW_RESULTS)/6_final_$(1).spef $(FLOW_RESULTS)/6_final.spef))

.PHONY: clock-report targets targets-test signoff fourstate-final scan-final switch-probes-test

clock-report:
	@test -f $(FINAL_ODB) || { echo "clock-report: $(FINAL_ODB) is missing, make final builds it"; exit 1; }
	rm -rf $(CLOCK_DIR)
	mkdir -p $(CLOCK_DIR)
	$(MAKE) --no-print-directory -j 3 $(CLOCK_REPORTS)

$(CLOCK_DIR)/%.txt:
	CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) CLOCK_DB=$(FINAL_ODB) \
	  CLOCK_SPEF=$(call CLOCK_SPEF,$(word 2,$(subst _, ,$*))) CLOCK_REPORT=$@ CLOCK_DETAIL=$(CLOCK_DIR)/$*.csv \
	  $(ROUTER_EXE) -exit -no_init -threads 1 scripts/clock_report.tcl > $(CLOCK_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(CLOCK_DIR)/$*.log; exit 1; }

# Clock stage table
#
# Every stage of core_clk from the clock port through the trunk to the sinks
# of the highest and lowest high phase below each tap, and to the pin of the
# shortest phase there, with the phases that it carries, in hi and lo at
# every corner. One router session a mode and corner, three at a time.
# stage-table reads the routed layout with each corner's extracted SPEF, and
# stage-table-placed the tree step's database with estimated wires. Both fail
# where a pin of core_clk's polarity is under the bound.
STAGE_BOUND_PS = 350
STAGE_MODES = hi lo
STAGE_CORNERS = slow typical fast
STAGE_DB ?= $(FINAL_ODB)
STAGE_SPEF_DIR ?= $(VIEWS)
STAGE_DIR ?= $(BUILD)/stage
STAGE_PLACED_DB ?= $(FLOW_RESULTS)/4_cts.odb
STAGE_PLACED_DIR ?= $(BUILD)/stage_placed
STAGE_TAG_slow = SS
STAGE_TAG_typical = TT
STAGE_TAG_fast = FF
STAGE_TABLES = $(foreach mode,$(STAGE_MODES),$(foreach corner,$(STAGE_CORNERS),$(STAGE_DIR)/$(mode)_$(corner).csv))

# Clock cell sizes for the duty-cycle budget
#
# Searches the sizes of the mux chain, the trunk and the tree cells on the
# extreme paths of the stage tables, with the routed layout's extracted wires
# at SS, TT and FF in hi, and writes flow/clock_sizes.txt, which the tree
# step applies. Name the run that the layout comes from in CLOCK_SIZES_RUN.
CLOCK_SIZES_DB ?= $(FINAL_ODB)
CLOCK_SIZES_SPEF_DIR ?= $(VIEWS)
CLOCK_SIZES_PASSES = 6

.PHONY: clock-sizes
clock-sizes:
	@test -n "$(CLOCK_SIZES_RUN)" || { echo "clock-sizes: name the layout's run in CLOCK_SIZES_RUN"; exit 1; }
	$(PYTHON) scripts/clock_sizes.py --router $(ROUTER_EXE) --db $(CLOCK_SIZES_DB) --spef-dir $(CLOCK_SIZES_SPEF_DIR) \
	  --stage-dir $(STAGE_DIR) --out flow/clock_sizes.txt --work $(BUILD)/clock_sizes --run "$(CLOCK_SIZES_RUN)" \
	  --passes $(CLOCK_SIZES_PASSES)
# Clock gate sizes on the routed layout
#
# Searches the sizes of the clock gates on the stage tables' extreme paths and
# of the two mux gates among the gates of one outline, on the final layout,
# and writes flow/clock_eco.txt, which the final stage applies without new
# routing.
.PHONY: clock-eco
clock-eco:
	@test -n "$(CLOCK_SIZES_RUN)" || { echo "clock-eco: name the layout's run in CLOCK_SIZES_RUN"; exit 1; }
	$(PYTHON) scripts/clock_sizes.py --router $(ROUTER_EXE) --db $(CLOCK_SIZES_DB) --spef-dir $(CLOCK_SIZES_SPEF_DIR) \
	  --stage-dir $(STAGE_DIR) --out flow/clock_eco.txt --work $(BUILD)/clock_eco --run "$(CLOCK_SIZES_RUN)" \
	  --passes $(CLOCK_SIZES_PASSES) --gates-only --insertion-guard 2
STAGE_SPEF = $(if $(STAGE_SPEF_DIR),$(STAGE_SPEF_DIR)/fxs_top_$(STAGE_TAG_$(1)).spef)

.PHONY: stage-table stage-table-placed
stage-table:
	@test -f $(STAGE_DB) || { echo "stage-table: $(STAGE_DB) is missing"; exit 1; }
	rm -rf $(STAGE_DIR)
	mkdir -p $(STAGE_DIR)
	$(MAKE) --no-print-directory -j 3 $(STAGE_TABLES)
	$(PYTHON) scripts/stage_check.py --dir $(STAGE_DIR) --modes $(STAGE_MODES) --corners $(STAGE_CORNERS) \
	  --bound $(STAGE_BOUND_PS)

stage-table-placed:
	$(MAKE) --no-print-directory stage-table STAGE_DB=$(STAGE_PLACED_DB) STAGE_SPEF_DIR= STAGE_DIR=$(STAGE_PLACED_DIR)

$(STAGE_DIR)/%.csv:
	@spef="$(call STAGE_SPEF,$(word 2,$(subst _, ,$*)))"; \
	test -z "$$spef" -o -f "$$spef" || { echo "stage-table: $$spef is missing, make views builds it"; exit 1; }
	STAGE_MODE=$(word 1,$(subst _, ,$*)) STAGE_CORNER=$(word 2,$(subst _, ,$*)) STAGE_DB=$(STAGE_DB) \
	  STAGE_SPEF=$(call STAGE_SPEF,$(word 2,$(subst _, ,$*))) STAGE_CSV=$@ STAGE_TEXT=$(STAGE_DIR)/$*.txt \
	  STAGE_BOUND_PS=$(STAGE_BOUND_PS) \
	  $(ROUTER_EXE) -exit -no_init -threads 1 scripts/stage_table.tcl > $(STAGE_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(STAGE_DIR)/$*.log; exit 1; }
	@grep -E "^stage_table: (lowest|mux|taps)" $(STAGE_DIR)/$*.log | sed "s/^stage_table:/stage_table: $*:/"

# Distortion of each clock trunk stage and the phase below each tap, on the
# tree step's database with estimated wires, at SS and FF. With TRUNK_DB and
# TRUNK_SPEF of a routed layout it reads the extracted wires instead.
TRUNK_DB ?= $(FLOW_RESULTS)/4_cts.odb
TRUNK_SPEF ?=
TRUNK_BUDGET_PS = 0.3
TRUNK_DIR = $(BUILD)/trunk
.PHONY: trunk-table
trunk-table:
	@test -f $(TRUNK_DB) || { echo "trunk-table: $(TRUNK_DB) is missing, make cts builds it"; exit 1; }
	mkdir -p $(TRUNK_DIR)
	for corner in slow fast; do \
	  TRUNK_CORNER=$$corner TRUNK_DB=$(TRUNK_DB) TRUNK_SPEF=$(TRUNK_SPEF) TRUNK_BUDGET_PS=$(TRUNK_BUDGET_PS) \
	    $(ROUTER_EXE) -exit -no_init -threads 1 scripts/trunk_table.tcl > $(TRUNK_DIR)/$$corner.log 2>&1 \
	    || { tail -n 20 $(TRUNK_DIR)/$$corner.log; exit 1; }; \
	  sed -n '/^trunk_table: root/,$$p' $(TRUNK_DIR)/$$corner.log; \
	done

targets:
	$(PYTHON) scripts/targets.py --clock-dir $(CLOCK_DIR) --database $(FINAL_ODB) --def $(FINAL_DEF) \
	  --config flow/config.mk --sdc sdc/fxs_hi.sdc sdc/fxs_lo.sdc

# The target check on its own good and bad inputs
targets-test:
	$(PYTHON) tests/test_targets.py

# The stage table check on its own good and bad tables
.PHONY: stage-check-test
stage-check-test:
	$(PYTHON) tests/test_stage_check.py

# Clock switching on the final netlist with the delays of the routed layout
#
# The SDF of each corner is written from the sign-off extraction, and the
# probes of the clock network are taken from the netlist, the stage tables
# and the clock reports. The memories have a typical view only, which stands
# in at both corners.
SWITCH_DIR = build/switch
SWITCH_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(FLOW_RESULTS)/6_final.v)
SWITCH_SPEF_DIR = $(patsubst %/SS.spef,%,$(firstword $(shell ls -t build/signoff/*/parasitics/SS.spef 2> /dev/null) \
  build/signoff/full/parasitics/SS.spef))
SPEF_SS ?= $(SWITCH_SPEF_DIR)/SS.spef
SPEF_FF ?= $(SWITCH_SPEF_DIR)/FF.spef
SWITCH_CLOCK_DIR ?= $(CLOCK_DIR)
SWITCH_STAGE_DIR ?= $(BUILD)/stage
SWITCH_PROBE_CORNERS = slow typical fast
SWITCH_PROBE_TABLES = $(foreach corner,$(SWITCH_PROBE_CORNERS),$(SWITCH_STAGE_DIR)/hi_$(corner).csv \
  $(SWITCH_CLOCK_DIR)/hi_$(corner).csv)
SWITCH_PROBES = $(SWITCH_DIR)/probes/switch_probes.svh
SWITCH_MACROS = fakeram_256x128 fakeram7_256x32 fakeregfile_32x46 fakeram7_64x256
SWITCH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SWITCH_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(SWITCH_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib)) $(foreach macro,$(SWITCH_MACROS),$(SWITCH_LIB_DIR)/$(macro).lib)
SWITCH_FAULT_NAMES = enable_on stage_removed running_bypassed request_stuck enable_open enable_high \
  combine_glitch

$(SWITCH_DIR)/%/fxs.sdf: $(SWITCH_NETLIST) scripts/write_sdf.tcl sdc/fxs_common.sdc
	@test -f "$(SPEF_$*)" || { echo "switch: no SPEF $(SPEF_$*) for $*, give SPEF_$*=..."; exit 1; }
	@test "$(SPEF_$*)" -nt "$(SWITCH_NETLIST)" \
	  || { echo "switch: SPEF $(SPEF_$*) is older than $(SWITCH_NETLIST), give SPEF_$*=..."; exit 1; }
	@mkdir -p $(dir $@)
	@echo "switch: SDF of $* from $(SWITCH_NETLIST) and $(SPEF_$*)"
	@SDF_NETLIST=$(SWITCH_NETLIST) SDF_SPEF=$(SPEF_$*) SDF_OUT=$@.partial SDF_SDC=sdc/fxs_common.sdc \
	  SDF_LIBS="$(call SWITCH_LIBS,$*)" \
	  sta -no_init -no_splash -exit scripts/write_sdf.tcl > $(dir $@)sdf.log 2>&1 \
	  && grep -q "^sdf: done" $(dir $@)sdf.log || { tail -n 20 $(dir $@)sdf.log; exit 1; }
	@mv $@.partial $@

# Both corners take one probe set: the mux chain, and the taps, trunk
# stages and sinks that the stage table and clock report of any corner find
# extreme in hi
$(SWITCH_PROBES): $(SWITCH_NETLIST) scripts/switch_probes.py
	@for table in $(SWITCH_PROBE_TABLES); do \
	  test -f $$table || { echo "switch: no table $$table, make stage-table and make clock-report write it"; exit 1; }; \
	done
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/switch_probes.py --netlist $(SWITCH_NETLIST) --out $@ \
	  $(foreach corner,$(SWITCH_PROBE_CORNERS),--corner $(corner) $(SWITCH_STAGE_DIR)/hi_$(corner).csv \
	  $(SWITCH_CLOCK_DIR)/hi_$(corner).csv)

# The same delays with the pulse limits of every cell path on the clock
# network at zero, so that a pulse narrower than a cell's delay passes the
# cell instead of vanishing. The data paths keep theirs, because their
# glitches do not matter here. Zero limits on the clock network make the SS
# sweep about five times slower, and on every path half as slow again.
$(SWITCH_DIR)/%/fxs_pulse.sdf: $(SWITCH_DIR)/%/fxs.sdf scripts/sdf_pulse_limits.py scripts/switch_probes.py
	$(PYTHON) scripts/sdf_pulse_limits.py $< $@.partial --netlist $(SWITCH_NETLIST)
	@mv $@.partial $@

# The probe script on its own good and bad inputs
switch-probes-test:
	$(PYTHON) tests/test_switch_probes.py

# The pulse limit script on its own good and bad inputs
.PHONY: sdf-pulse-test
sdf-pulse-test:
	$(PYTHON) tests/test_sdf_pulse_limits.py

$(SWITCH_DIR)/faults/%.v: $(SWITCH_NETLIST) scripts/plant_switch_fault.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/plant_switch_fault.py $(SWITCH_NETLIST) $* $@

# The runs themselves, in the simulator's make include
include tools/switch.mk

# Sign-off of the level, rebuilt to GDS from the checkout
# The project's scripts run whatever the command's verdict, so that an OPEN
# or FAIL still gives their figures, and the target fails if any part fails.
SIGNOFF_SCRIPTS = clock-report stage-table targets check-liberty check-sdc function-sim fourstate-final scan-final switch-sdf switch-sdf-inject

# The netlist simulations on the final netlist
fourstate-final: $(FLOW_RESULTS)/6_final.v
	$(MAKE) --no-print-directory fourstate-sim NETLIST=$<

scan-final: $(FLOW_RESULTS)/6_final.v
	$(MAKE) --no-print-directory scan-sim NETLIST=$<
	$(MAKE) --no-print-directory scan-capture NETLIST=$<
	$(MAKE) --no-print-directory scan-capture-inject NETLIST=$<

# Release sign-off: the level to GDS, the views four at a time, the sign-off
# command with the release bars, then the project's own measurements
signoff:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory -j4 views
	status=0; \
	signoff run signoff/fxs.toml --release --out build/signoff/full || status=1; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$script || status=1; \
	done; \
	exit $$status
