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
# the trunk's root net alone through the centre channel of the south memory row
# global routing weighs the root net like any signal net, and where the centre channel was full it sent the
# root round by the channel at x = 710 um (runs r28 and r30: 3,464 um of guides for 1,097 um, every sink of
# the band 0.8 ns later at the slow corner). after the first global route, the signal nets through that
# channel lose their loads and the root net its loads below the memory row, so that the next incremental
# route has the channel empty; the root's loads come back and it is routed alone; then the signal nets'
# loads come back and they are routed again around it. the netlist ends as it began
proc route_trunk_first {} {
  set block [ord::get_db_block]
  set root_net [$block findNet clock_trunk_root_net]
  if {$root_net eq "NULL"} { error "route_trunk_first: no clock_trunk_root_net" }
  set root [[$block findInst clock_trunk_root] getBBox]
  set x [expr {([$root xMin] + [$root xMax]) / 2}]
  set left -1
  set right -1
  set low -1
  set high -1
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} continue
    set box [$inst getBBox]
    set low [$box yMin]
    set high [$box yMax]
    if {[$box xMax] <= $x && [$box xMax] > $left} { set left [$box xMax] }
    if {[$box xMin] >= $x && ($right < 0 || [$box xMin] < $right)} { set right [$box xMin] }
  }
  if {$left < 0 || $right < 0} { error "route_trunk_first: the root buffer stands under no channel" }
  set before [guide_length $root_net]
  set crossing {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $low && [$box yMin] < $high} {
        lappend crossing $net
        break
      }
    }
  }
  # the root net's loads below the memory row, whose removal and return make global routing route it again
  set south {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] ix iy
    if {$iy < $low} { lappend south $iterm }
  }
  if {![llength $south]} { error "route_trunk_first: the root net has no load below the memory row" }
  set sinks {}
  global_route -start_incremental
  foreach net $crossing {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend sinks [list $iterm $net]
      $iterm disconnect
    }
  }
  foreach iterm $south { $iterm disconnect }
  global_route -end_incremental
  global_route -start_incremental
  foreach iterm $south { $iterm connect $root_net }
  global_route -end_incremental
  set first [guide_length $root_net]
  global_route -start_incremental
  foreach sink $sinks {
    lassign $sink iterm net
    $iterm connect $net
  }
  global_route -end_incremental -congestion_report_file $::stages/reports/congestion_trunk_first.rpt
  puts [format "stage groute: root net routed alone, %.0f um of guides (%.0f um in the first global route); %d signal nets through the centre channel routed again around it" \
    $first $before [llength $crossing]]
}
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy])}]
  }
  return [expr {$length / 1000.0}]
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# insert_buffer -location crashed (signal 8 in Opendp::pointOffMacro) until the legalizer had run in the
# session; on the legal placement of the tree stage it moves nothing
detailed_placement

pin_access
global_route -congestion_iterations 100 -congestion_report_file $stages/reports/congestion.rpt -verbose
route_trunk_first
estimate_parasitics -global_routing
report_slack groute

# repairs with global-route parasitics run outside the incremental router, which stopped with GRT-0183
# when rerouting inside them
# the memory pins are buffered here and not in the ECO: 409 pin buffers in the first ECO round of run r21
# left its detailed routing at 2,475 violations after the first pass
buffer_macro_pins groute

# the resizer reroutes its buffers in the incremental router with the last global route's settings, and in
# run r41 one gcell at the mouth of the channel between lanes 2 and 3 stopped it with an overflow of 1
# (GRT-0232). it may leave overflow, and the incremental route after legalization must clear it
grt::set_allow_congestion 1
repair_long_nets
global_route -start_incremental
legalize
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $stages/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
report_slack groute

# hold is not repaired here: each hold buffer reroutes its nets through the maze router, which did not
# finish 422 endpoints in 15 minutes, so hold is repaired after the tree and in the ECO stage
grt::set_allow_congestion 1
repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin $::margin_setup_ns
global_route -start_incremental
legalize
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $stages/reports/congestion_repair_timing.rpt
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
