# Written by make views (scripts/handoff_sdc.py) from sdc/fxs_lo.sdc, sdc/fxs_common.sdc and the final layout. Do not edit.
# Requena-FXS constraints, lo mode

# Clocks
create_clock -name clk_hi -period 709 [get_ports clk_hi]
create_clock -name clk_lo -period 943 [get_ports clk_lo]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

set_clock_uncertainty -setup 21 [get_clocks clk_hi]
set_clock_uncertainty -setup 28 [get_clocks clk_lo]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their own delays carry twice the
# derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_32x46 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_32x46 */fakeram7_64x256}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Clock mux crossings

# Bound every path into the first stage of the rate mux synchronizers to one
# clk_hi period. They carry rate_sel and the enable that each side reads back
# from the other, and a longer path could add a cycle to a rate switch.
set_max_delay 709 -ignore_clock_latency -to [get_pins u_clock.u_rate_mux.u_sync_*.meta*/D]

# Skip the hold check there, because the synchronizers sample at any phase.
set_false_path -hold -to [get_pins u_clock.u_rate_mux.u_sync_*.meta*/D]

# Bound the test mux synchronizers alike. They carry test_mode and the
# enables read back across the mux.
set_max_delay 709 -ignore_clock_latency -to [get_pins u_clock.u_test_mux.u_sync_*.meta*/D]

# Skip the hold check there, because the synchronizers sample at any phase.
set_false_path -hold -to [get_pins u_clock.u_test_mux.u_sync_*.meta*/D]

# Mode selects

# Select clk_lo at the rate mux. The unselected side is held off at its clock
# gate enable, and never the selected side on, because OpenSTA passes no rising
# edge through a clock gate whose enable is held at 1.
set_case_analysis 1 [get_ports rate_sel]

# Hold the clk_hi side of the rate mux off.
set_case_analysis 0 [get_pins u_clock.u_rate_mux.u_gate_a.u_cell/ENA]

# Cut the clock arc of that gate as well. OpenSTA's clock search ignores case
# analysis, and would otherwise count clk_hi on every core register.
set_disable_timing -from CLK -to GCLK [get_cells u_clock.u_rate_mux.u_gate_a.u_cell]

# Select the rate mux output at the test mux.
set_case_analysis 0 [get_ports test_mode]

# Hold the scan_clk side of the test mux off.
set_case_analysis 0 [get_pins u_clock.u_test_mux.u_gate_b.u_cell/ENA]

# Cut its clock arc for the same reason.
set_disable_timing -from CLK -to GCLK [get_cells u_clock.u_test_mux.u_gate_b.u_cell]

# Keep the scan flops and clock gates in their functional state.
set_case_analysis 0 [get_ports scan_en]

# Ports against clk_lo

# Propagate the clocks through the tree of the final layout.
set_propagated_clock [all_clocks]

# Count the port delays from the clock pin of the register nearest the mean
# arrival of clk_lo at every corner, which clk_lo reaches at
# SS 332.8 to 423.4 ps, TT 264.9 to 334.9 ps, FF 228.9 to 288.2 ps (early to
# late) on the final layout. Minimum delays start from its early arrival and
# maximum delays from its late one, as in the project's own constraints, so
# the hold budget is unchanged.
set_input_delay -clock clk_lo -reference_pin [get_pins {u_input.g_lane[16].r1_block[25]$_DFF_P_/CLK}] -max 377 [get_ports {in_* scan_in*}]
set_input_delay -clock clk_lo -reference_pin [get_pins {u_input.g_lane[16].r1_block[25]$_DFF_P_/CLK}] -min 20 [get_ports {in_* scan_in*}]

set_output_delay -clock clk_lo -reference_pin [get_pins {u_input.g_lane[16].r1_block[25]$_DFF_P_/CLK}] -max 424 [all_outputs]
set_output_delay -clock clk_lo -reference_pin [get_pins {u_input.g_lane[16].r1_block[25]$_DFF_P_/CLK}] -min 10 [all_outputs]

# Reset

# Bound rst_n, which may change at any time, to one clk_lo period. It reaches
# only the asynchronous resets of the synchronizers in this mode.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]

# Skip hold and removal on rst_n, because its assertion is asynchronous and
# its release is synchronized in each domain, or made while that domain's
# clock is stopped.
set_false_path -hold -from [get_ports rst_n]
