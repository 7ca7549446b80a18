# Copied by make views from sdc/fxs_lo.sdc
# Requena-FXS constraints, lo mode

source sdc/fxs_common.sdc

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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_lo]

set data_inputs [get_ports {in_* scan_in*}]
set_input_delay {*}$outside -max 377 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs

set_output_delay {*}$outside -max 424 [all_outputs]
set_output_delay {*}$outside -min 10 [all_outputs]

# Reset

# Bound rst_n, which may change at any time, to one clk_lo period. It reaches
# only the asynchronous resets of the synchronizers in this mode.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]

# Skip hold and removal on rst_n, because its assertion is asynchronous and
# its release is synchronized in each domain, or made while that domain's
# clock is stopped.
set_false_path -hold -from [get_ports rst_n]
