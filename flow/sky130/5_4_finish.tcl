source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] common.tcl]
read_db $stages/5_3_eco.odb
source $platform/sky130hd/setRC.tcl
set_thread_count 12
set block [ord::get_db_block]

# antennas left by detailed routing get diodes and a second routing pass
routing_layers
if {[check_antennas -report_file $stages/reports/antenna_before.rpt] > 0} {
  repair_antennas -iterations 5
  legalize
  detailed_route -droute_end_iter 64 -verbose 1 \
    -output_drc $stages/reports/route_drc_antenna.rpt
}
set antennas [check_antennas -report_file $stages/reports/antenna.rpt]
puts "stage finish: $antennas nets break the antenna rule"

# filler cells in every gap, with their rails on the supplies
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_db $stages/final.odb
write_def $stages/final.def
write_verilog $stages/final.v
