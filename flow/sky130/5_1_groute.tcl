source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] macro_buffers.tcl]
read_db $stages/4_1_cts.odb
source $platform/sky130hd/setRC.tcl
set_dont_use {*probe_p_8 *probec_p_8 *lpflow_*}
set ::clock_tree_built 1
read_sdc $::env(VPC_SDC)
set block [ord::get_db_block]

# signals on met1 to met4, met5 keeps the grid
routing_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# insert_buffer -location crashed (signal 8 in Opendp::pointOffMacro) until the legalizer had run in the
# session; on the legal placement of the tree stage it moves nothing
detailed_placement

pin_access
global_route -congestion_iterations 100 -congestion_report_file $stages/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack groute

# repairs with global-route parasitics run outside the incremental router, which stopped with GRT-0183
# when rerouting inside them
# the memory pins are buffered here and not in the ECO: 409 pin buffers in the first ECO round of run r21
# left its detailed routing at 2,475 violations after the first pass
buffer_macro_pins groute
repair_long_nets
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $stages/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
report_slack groute

# hold is not repaired here: each hold buffer reroutes its nets through the maze router, which did not
# finish 422 endpoints in 15 minutes, so hold is repaired after the tree and in the ECO stage
repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin $::margin_setup_ns
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $stages/reports/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_slack groute

# antennas last: a jumper to a higher layer first, diodes only where that fails, and no ratio margin,
# since diodes on long nets cost slew and setup; detailed routing's residue is repaired in 5_4_finish
repair_antennas -iterations 3
check_placement
puts "stage groute: [check_antennas -report_file $stages/reports/antenna_groute.rpt] nets break the antenna rule after repair"

estimate_parasitics -global_routing
report_slack groute

# slew and capacitance are not repaired again after the diodes here: moving a cell in the incremental router
# after the antenna repair crashed it (signal 11 in grt::GlobalRouter::addDirtyNet), so the ECO stage
# repairs them on the extracted parasitics

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $stages/5_1_groute.odb
