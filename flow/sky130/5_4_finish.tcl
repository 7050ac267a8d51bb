source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] common.tcl]
read_db $stages/5_3_eco.odb
source $platform/sky130hd/setRC.tcl
set_thread_count 12
set block [ord::get_db_block]
set project [file normalize [file join [file dirname [info script]] .. ..]]

routing_layers

# antennas left by detailed routing get diodes and another routing pass, up to five rounds, since
# rerouted nets can break the rule again, and the repair takes one iteration on detailed routes (GRT-0121)
# only the new diodes move while they are legalized: cells that the legalizer moved here kept their old
# wires, and detailed routing then stopped on their broken nets (DRT-0206)
proc antenna_rounds {name} {
  global block stages
  for {set round 1} {$round <= 5} {incr round} {
    set antennas [check_antennas -report_file $stages/reports/antenna_${name}$round.rpt]
    puts "stage finish: $name round $round, $antennas nets break the antenna rule"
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
      -output_drc $stages/reports/route_drc_${name}$round.rpt
  }
}

antenna_rounds antenna

# slew and capacitance once more, on the sign-off's extraction
# the diodes and reroutes above come after the eco's last extraction, and in run r17 they left one input at
# 1.54 ns against 1.5 and one memory output 0.8% over its capacitance limit. the result is extracted again,
# any violator is repaired with 5% margin, only the new and resized cells move, and their nets are routed
# again before another pass of antenna rounds
write_db $stages/5_4_antennas.odb
set extraction $stages/finish_parasitics
exec sh -c "cd $project && signoff run signoff/vpc_slice.toml --only parasitics --out $extraction \
  -D routed=$stages/5_4_antennas.odb -j 3 > $stages/logs/finish_parasitics.log 2>&1"
if {![string match "SIGNOFF PARTIAL*" [lindex [split [string trim [read [open $stages/logs/finish_parasitics.log]]] \n] end]]} {
  error "the sign-off's extraction of the antenna rounds failed, see $stages/logs/finish_parasitics.log"
}
read_spef -corner slow $extraction/parasitics/ss_100C_1v60.spef
read_spef -corner fast $extraction/parasitics/ff_n40C_1v95.spef
set ::clock_tree_built 1
read_sdc $::env(VPC_SDC)
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
report_slack finish
puts "stage finish: $slew slew and $capacitance capacitance violators on the extraction"
report_check_types -max_slew -max_capacitance -violators -digits 3 > $stages/reports/finish_electrical_before.rpt

if {$slew || $capacitance} {
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  report_slack finish
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {[lindex $before($name) 2] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  clear_channels
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 2] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  check_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
        [lindex $before($name) 1] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "stage finish: $changed new or resized cells, [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $stages/reports/congestion_finish.rpt
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $stages/reports/route_drc_finish.rpt
  antenna_rounds touchup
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
