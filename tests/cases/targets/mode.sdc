# Mode constraints without a clock slew limit
source tests/cases/targets/common.sdc
set_case_analysis 0 [get_ports rate_sel]
