source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] common.tcl]
read_db $stages/4_1_cts.odb
source $platform/sky130hd/setRC.tcl
set_dont_use {*probe_p_8 *probec_p_8 *lpflow_*}
set ::clock_tree_built 1
read_sdc $::env(VPC_SDC)
set block [ord::get_db_block]

# signals on met1 to met4, met5 keeps the grid
routing_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

pin_access
global_route -congestion_iterations 100 -congestion_report_file $stages/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack groute

# timing repair with global-route parasitics, setup at the slow corner and hold at the fast one
# repairs run outside the incremental router, which stopped with GRT-0183 when rerouting inside them
repair_design
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $stages/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
# hold is not repaired here: every hold buffer reroutes its nets through the maze router, and 422
# endpoints had not finished after 15 minutes; hold is left to an ECO on the routed database
repair_timing -setup -skip_last_gasp -repair_tns 100
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $stages/reports/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_slack groute

# antenna repair, with a margin since detailed routing lengthens some nets
repair_antennas -iterations 5 -ratio_margin 30
check_placement
estimate_parasitics -global_routing
report_slack groute

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $stages/5_1_groute.odb
