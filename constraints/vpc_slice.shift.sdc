set core_period 40.0
set fabric_period 40.0
set test_value 1

# port budgets in ns: half of the shift period on every port
set sym_in_budget 20.0
set sym_out_budget 20.0
set err_budget 20.0
set ahb_budget 20.0

source [file join [file dirname [info script]] vpc_slice.sdc]

# resets during shift
# the tester holds core_rst_n released while the chains shift, so the reset bypass carries no path in this mode
set_case_analysis 1 [get_ports core_rst_n]
# the tester holds fab_rst_n released while the chains shift, so the reset bypass carries no path in this mode
set_case_analysis 1 [get_ports fab_rst_n]
