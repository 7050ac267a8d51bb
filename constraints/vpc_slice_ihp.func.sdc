source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fab_clk}]

# functional mode
# scan shift and the reset bypass are off, so scan paths and the port-to-flop reset paths are not timed here
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk fab_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# symbol input, west edge
set sym_in_inputs [get_ports {sym_in_valid sym_in_tone[*] sym_in_data[*]}]
set_input_delay {*}$core -max 5.3 $sym_in_inputs
set_input_delay {*}$core -min 0.0 $sym_in_inputs
set_output_delay {*}$core -max 5.3 [get_ports sym_in_ready]
set_output_delay {*}$core -min 0.0 [get_ports sym_in_ready]

# symbol output, east edge
set sym_out_outputs [get_ports {sym_out_valid sym_out_tone[*] sym_out_data[*]}]
set_input_delay {*}$core -max 6.0 [get_ports sym_out_ready]
set_input_delay {*}$core -min 0.0 [get_ports sym_out_ready]
set_output_delay {*}$core -max 6.0 $sym_out_outputs
set_output_delay {*}$core -min 0.0 $sym_out_outputs

# error stream, south edge
set err_inputs [get_ports {err_valid err_data[*]}]
set_input_delay {*}$core -max 6.7 $err_inputs
set_input_delay {*}$core -min 0.0 $err_inputs
set_output_delay {*}$core -max 6.7 [get_ports err_ready]
set_output_delay {*}$core -min 0.0 [get_ports err_ready]

# ahb-lite slave, south edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 11.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 11.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# scan ports, half a period
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 6.667 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 6.667 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$fabric -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# resets
set_input_delay {*}$core -max 6.667 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$fabric -max 10.0 [get_ports fab_rst_n]
set_input_delay {*}$fabric -min 0.0 [get_ports fab_rst_n]
# both resets are asserted asynchronously and released through their own two-flop synchronizers,
# so each port is bounded by one core period and has no hold check
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# clock-domain crossings
# the clocks are asynchronous and every crossing is a level handshake into a two-flop synchronizer,
# so each direction is bounded by one core period and has no hold check
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
