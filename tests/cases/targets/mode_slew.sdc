# Mode constraints with a clock slew limit
source tests/cases/targets/common.sdc
set_case_analysis 0 [get_ports rate_sel]
set_max_transition 60 -clock_path [all_clocks]
