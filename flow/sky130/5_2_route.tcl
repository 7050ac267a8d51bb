source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] common.tcl]
read_db $stages/5_1_groute.odb
source $platform/sky130hd/setRC.tcl
set_thread_count 12

routing_layers
detailed_route -output_drc $stages/reports/route_drc.rpt -droute_end_iter 64 -verbose 1 -save_guide_updates

check_antennas -report_file $stages/reports/antenna_route.rpt
write_db $stages/5_2_route.odb
