# Test constraints, hi mode

source sdc/fxs_common.sdc

set_input_delay -clock clk_hi -max 284 [get_ports {in_* rst_n}]
set_output_delay -clock clk_hi -max 319 [get_ports out_data*]
