# Copied by make views from sdc/fxs_common.sdc
# Requena-FXS clocks and boundary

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
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_32x46 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Clock mux crossings

# Bound every path into the first stage of the rate mux synchronizers to one
# clk_hi period. They carry rate_sel and the enable that each side reads back
# from the other, and a longer path could add a cycle to a rate switch.
set rate_first_stages [get_pins u_clock.u_rate_mux.u_sync_*.meta*/D]
set_max_delay 709 -ignore_clock_latency -to $rate_first_stages

# Skip the hold check there, because the synchronizers sample at any phase.
set_false_path -hold -to $rate_first_stages

# Bound the test mux synchronizers alike. They carry test_mode and the
# enables read back across the mux.
set test_first_stages [get_pins u_clock.u_test_mux.u_sync_*.meta*/D]
set_max_delay 709 -ignore_clock_latency -to $test_first_stages

# Skip the hold check there, because the synchronizers sample at any phase.
set_false_path -hold -to $test_first_stages
