set core_period 40.0
set fabric_period 40.0
set test_value 1

# port budgets in ns: half of the shift period on every port
set sym_in_budget 20.0
set sym_out_budget 20.0
set err_budget 20.0
set ahb_budget 20.0

source [file join [file dirname [info script]] vpc_slice.sdc]
