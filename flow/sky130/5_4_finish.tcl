source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] common.tcl]
read_db $stages/5_3_eco.odb
source $platform/sky130hd/setRC.tcl
set_thread_count 12
set block [ord::get_db_block]

routing_layers

# antennas left by detailed routing get diodes and another routing pass, up to five rounds, since
# rerouted nets can break the rule again, and the repair takes one iteration on detailed routes (GRT-0121)
# only the new diodes move while they are legalized: cells that the legalizer moved here kept their old
# wires, and detailed routing then stopped on their broken nets (DRT-0206)
for {set round 1} {$round <= 5} {incr round} {
  set antennas [check_antennas -report_file $stages/reports/antenna_round$round.rpt]
  puts "stage finish: round $round, $antennas nets break the antenna rule"
  if {!$antennas} break
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed $inst }
  }
  repair_antennas -iterations 1
  foreach inst $placed { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $placed { $inst setPlacementStatus PLACED }
  global_connect
  detailed_route -droute_end_iter 64 -verbose 1 \
    -output_drc $stages/reports/route_drc_antenna$round.rpt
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
