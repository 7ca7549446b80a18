# Requena-FXS layout settings

export DESIGN_NAME = fxs_top
export DESIGN_NICKNAME = fxs_top
export PLATFORM = asap7

FXS_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
FXS_FLOW := $(FXS_ROOT)/flow

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(FXS_ROOT)/build/fxs/synth/fxs_top.v
export SDC_FILE ?= $(FXS_ROOT)/sdc/fxs_flow.sdc
export FXS_SDC = $(SDC_FILE)

# Cells in three Vt flavors, flops and clock buffers in the first
export ASAP7_USE_VT = LVT RVT SLVT

# Corners with the macros' views in both
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram_256x128 fakeram7_256x32 fakeregfile_32x46 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# No layout for the macros, the register file included
export GDS_ALLOW_EMPTY = fake.*

# Signals on M2 to M7, power on M8 and M9 too
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export NUM_CORES = 8

# Floorplan stage

# Outline
#
# The macros take 20 x 16.72 x 84.0 + 2 x 8.36 x 42.0 + 4 x 6.08 x 16.8
# + 33.25 x 46.8 = 30,757 um2, and the frozen netlist (NUM_GROUPS 16, commit
# 5164331) has 13,587 um2 of cells. At 62% the core is (13,587 + 30,757) /
# 0.62 = 71,522 um2, a strip of 4.5 to 1 of 567.3 x 126.1 um. On the site
# grid of 0.054 x 0.270 um that is 10,504 sites by 467 rows, 567.216 x
# 126.090 um, with 2.16 um from die to core on every side.
export DIE_AREA = 0 0 571.536 130.41
export CORE_AREA = 2.16 2.16 569.376 128.25

export FOOTPRINT_TCL = $(FXS_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(FXS_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FXS_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FXS_FLOW)/pdn.tcl

# Place stage
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FXS_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FXS_FLOW)/place_repair.tcl
# Repair setup at each stage with a margin of 10 ps, which routing takes
export SETUP_SLACK_MARGIN = 10

# CTS stage

# Build the local trees below the clock trunk of SLVT inverters and the
# BUFx12f alone. The builder pads the free branches to the gated ones with
# buffers, and each lightly loaded BUFx16f or BUFx24 in such a chain adds 2
# to 3 ps of high phase at SS. Without them the longest high phase of the
# placed tree fell from 362.3 to 359.1 ps (*Clock trunk rounds*).
export CTS_BUF_LIST = INVx4_ASAP7_75t_SL INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# The hook before the tree runs flow/pre_cts.tcl and takes the tree
# builder's wire estimates from the kit's extraction rules (tools/).
export PRE_CTS_TCL = $(FXS_ROOT)/tools/cts_estimate.tcl

# Clock trunk of single SLVT inverters, one size a level from the root to
# the taps (flow/clock_trunk.tcl), over eight columns of two taps each. The
# sizes set the trunk's share of the high phase at SS and FF: a small cell
# on a long wire lengthens it more at SS, a slow input edge about as much at
# both corners. They were chosen from the distortion table (make
# trunk-table) so that the sinks of the placed tree centre in the window.
export CLOCK_TRUNK_CELLS = INVx5_ASAP7_75t_SL INVx13_ASAP7_75t_SL INVx6_ASAP7_75t_SL INVx6_ASAP7_75t_SL INVx11_ASAP7_75t_SL INVx11_ASAP7_75t_SL
export CLOCK_TRUNK_COLUMNS = 8
# Sizes of the clock path cells that the duty-cycle budget sets, written by
# make clock-sizes from a routed layout (flow/clock_sizes.tcl)
export CLOCK_SIZES_FILE = $(FXS_FLOW)/clock_sizes.txt
# Cells of the test mux that stand at the centre of the core, beside the
# trunk's first pair
export CLOCK_ROOT_CELLS = u_clock.u_test_mux.u_gate_a.u_cell u_clock.u_test_mux.u_gate_b.u_cell u_clock.u_test_mux.u_combine.g_nand.u_inv_a u_clock.u_test_mux.u_combine.g_nand.u_inv_b u_clock.u_test_mux.u_combine.g_nand.u_nand
# Inverter pairs that delay the early taps after the tree, about 18 ps a
# pair at SS (flow/trunk_balance.tcl)
export CLOCK_TRUNK_PAIR_CELL = INVx4_ASAP7_75t_SL
export CLOCK_TRUNK_PAIR_STEP = 18
# Slew that the local trees aim at on the register clock pins, in ps. A
# BUFx12f lengthens the high phase by about 1 ps at SS with a sharp input
# edge and by up to 5 ps with a 70 ps one, so the trees aim at 45 ps. The
# hook passes it to the tree builder.
export CLOCK_TREE_SLEW = 45

# Give every level above the registers double width and spacing, so that
# the routed trunk follows the estimate. Repeaters may stand up to 120 um
# apart: 120 um of M6 costs about 15 ps of wire delay, less than a stage.
# CTS_ARGS replaces the flow's own arguments, so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 120 -apply_ndr full -buf_list {$(CTS_BUF_LIST)}

# Port budgets count from the built tree, so timing is repaired after it by the hook
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FXS_FLOW)/post_cts.tcl
# Repair hold with a margin of 15 ps. At 10 ps the flow's routed hold of
# run 18d read +4.1 ps and sign-off read -2.8 ps on a scan path into a late
# gated branch.
export HOLD_SLACK_MARGIN = 15

# Final stage
# The clock gate ECO table is searched on the routed layout (make clock-eco)
# and swaps gates within one outline, so it needs no new routing.
export PRE_FINAL_REPORT_TCL = $(FXS_FLOW)/pre_final.tcl
export CLOCK_ECO_FILE = $(FXS_FLOW)/clock_eco.txt
