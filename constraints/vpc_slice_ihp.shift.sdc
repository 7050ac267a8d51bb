# clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fab_clk}]

# scan enable and reset bypass
# scan_en holds every scan mux on its scan input
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses the reset synchronizers, so the reset ports reach every flop directly
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk fab_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# symbol input, west edge
set sym_in_inputs [get_ports {sym_in_valid sym_in_tone[*] sym_in_data[*]}]
set_input_delay {*}$core -max 20.0 $sym_in_inputs
set_input_delay {*}$core -min 0.0 $sym_in_inputs
set_output_delay {*}$core -max 20.0 [get_ports sym_in_ready]
set_output_delay {*}$core -min 0.0 [get_ports sym_in_ready]

# symbol output, east edge
set sym_out_outputs [get_ports {sym_out_valid sym_out_tone[*] sym_out_data[*]}]
set_input_delay {*}$core -max 20.0 [get_ports sym_out_ready]
set_input_delay {*}$core -min 0.0 [get_ports sym_out_ready]
set_output_delay {*}$core -max 20.0 $sym_out_outputs
set_output_delay {*}$core -min 0.0 $sym_out_outputs

# error stream, south edge
set err_inputs [get_ports {err_valid err_data[*]}]
set_input_delay {*}$core -max 20.0 $err_inputs
set_input_delay {*}$core -min 0.0 $err_inputs
set_output_delay {*}$core -max 20.0 [get_ports err_ready]
set_output_delay {*}$core -min 0.0 [get_ports err_ready]

# ahb-lite slave, south edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 20.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 20.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# scan chains, north edge
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 20.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 20.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$fabric -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# resets during shift
# the tester holds core_rst_n released while the chains shift, so the reset bypass carries no path in this mode
set_case_analysis 1 [get_ports core_rst_n]
# the tester holds fab_rst_n released while the chains shift, so the reset bypass carries no path in this mode
set_case_analysis 1 [get_ports fab_rst_n]

# clock-domain crossings
# core to fabric: every crossing is a level held from request to acknowledge into a two-flop synchronizer,
# so one core period bounds the path
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# core to fabric: the clocks are asynchronous, so a hold check has no meaning on the crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# fabric to core: the configuration, command and status buses stay stable while their request is synchronized,
# so one core period bounds the path
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# fabric to core: the clocks are asynchronous, so a hold check has no meaning on the crossing
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
