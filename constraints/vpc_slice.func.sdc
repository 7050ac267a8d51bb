set core_period 13.333
set fabric_period 20.0
set test_value 0

# port budgets in ns, the same for input and output
set sym_in_budget 5.3
set sym_out_budget 6.0
set err_budget 6.7
set ahb_budget 11.0

source [file join [file dirname [info script]] vpc_slice.sdc]
