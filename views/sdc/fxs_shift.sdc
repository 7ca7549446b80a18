# Written by make views (scripts/handoff_sdc.py) from sdc/fxs_shift.sdc, sdc/fxs_common.sdc and the final layout. Do not edit.
# Requena-FXS constraints, scan shift mode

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

# Select clk_hi at the rate mux. Its output clocks one side of the test mux,
# so exactly one rate has to run there in this mode too, and clk_hi is the
# tighter of the two. The unselected side is held off at its clock gate
# enable, and never the selected side on, because OpenSTA passes no rising
# edge through a clock gate whose enable is held at 1.
set_case_analysis 0 [get_ports rate_sel]

# Hold the clk_lo side of the rate mux off.
set_case_analysis 0 [get_pins u_clock.u_rate_mux.u_gate_b.u_cell/ENA]

# Cut the clock arc of that gate as well. OpenSTA's clock search ignores case
# analysis, and would otherwise count clk_lo on every core register.
set_disable_timing -from CLK -to GCLK [get_cells u_clock.u_rate_mux.u_gate_b.u_cell]

# Select scan_clk at the test mux.
set_case_analysis 1 [get_ports test_mode]

# Hold the rate side of the test mux off.
set_case_analysis 0 [get_pins u_clock.u_test_mux.u_gate_a.u_cell/ENA]

# Cut its clock arc for the same reason.
set_disable_timing -from CLK -to GCLK [get_cells u_clock.u_test_mux.u_gate_a.u_cell]

# Put the scan flops in shift and open every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Ports against scan_clk

# Propagate the clocks through the tree of the final layout.
set_propagated_clock [all_clocks]

# Count the port delays from the clock pin of the register nearest the mean
# arrival of scan_clk at every corner, which scan_clk reaches at
# SS 300.3 to 375.8 ps, TT 239.8 to 298.3 ps, FF 207.9 to 257.6 ps (early to
# late) on the final layout. Minimum delays start from its early arrival and
# maximum delays from its late one, as in the project's own constraints, so
# the hold budget is unchanged.
set_input_delay -clock scan_clk -reference_pin [get_pins {u_deskew.gen_queue[5].u_queue.entry[7][1]$_DFFE_PP_/CLK}] -max 2000 [get_ports {in_* scan_in*}]
set_input_delay -clock scan_clk -reference_pin [get_pins {u_deskew.gen_queue[5].u_queue.entry[7][1]$_DFFE_PP_/CLK}] -min 20 [get_ports {in_* scan_in*}]

set_output_delay -clock scan_clk -reference_pin [get_pins {u_deskew.gen_queue[5].u_queue.entry[7][1]$_DFFE_PP_/CLK}] -max 2250 [all_outputs]
set_output_delay -clock scan_clk -reference_pin [get_pins {u_deskew.gen_queue[5].u_queue.entry[7][1]$_DFFE_PP_/CLK}] -min 10 [all_outputs]

# Reset

# Bound rst_n, which may change at any time, to one scan_clk period. In this
# mode it bypasses the core reset synchronizer and reaches every reset flop.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]

# Skip hold and removal on rst_n, because its assertion is asynchronous and
# the test program releases it only while scan_clk is stopped.
set_false_path -hold -from [get_ports rst_n]
