source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_db $stages/final.odb
source $platform/sky130hd/setRC.tcl
set_thread_count 4
set block [ord::get_db_block]
routing_layers

# antennas left after the touch-up
# the router's repair gives a net no second diode (GRT-0243): in run r36 a net of lane 3 kept a met1 side-area
# ratio of 837 against 400 through five finish rounds and the touch-up, its one diode on another part of its
# route. each pin that still breaks the rule gets a diode_2 of its own beside it, and its net is routed again.
# with no antenna fault the database is left as the touch-up wrote it. the diodes take the ties' padding,
# since the legalizer does not keep it around the ties that stay locked
set count [check_antennas -report_file $stages/reports/antenna_touchup.rpt]
puts "stage antenna: $count nets break the antenna rule after the touch-up"
if {!$count} { exit }

set pins {}
set channel [open $stages/reports/antenna_touchup.rpt]
foreach line [split [read $channel] \n] {
  if {[regexp {^Net: (\S+)} $line -> net_name]} continue
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
  if {[string match "*VIOLATED*" $line]} { dict set pins $pin_name 1 }
}
close $channel

remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set touched {}
set index 0
foreach pin_name [dict keys $pins] {
  set inst_name [string map {\\ ""} [file dirname $pin_name]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { error "stage antenna: the cell of $pin_name is not found" }
  set iterm [$inst findITerm [file tail $pin_name]]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set cell [odb::dbInst_create $block $diode antenna_fix_[incr index]]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  dpl::set_padding_inst $cell 1 1
  [$cell findITerm DIODE] connect $net
  dict set touched [$net getName] $net
  puts "stage antenna: antenna_fix_$index beside $pin_name on [$net getName]"
}
detailed_placement
foreach inst $placed { $inst setPlacementStatus PLACED }
global_connect
check_placement

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $stages/reports/route_drc_antenna_fix.rpt -droute_end_iter 64 -verbose 1

set count [check_antennas -report_file $stages/reports/antenna_fix.rpt]
puts "stage antenna: $count nets break the antenna rule after the fix"

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_db $stages/final.odb
write_def $stages/final.def
write_verilog $stages/final.v
