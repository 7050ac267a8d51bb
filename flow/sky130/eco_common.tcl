# procedures of the routed-database stages: the ECO (5_3_eco.tcl), the finish stage (5_4_finish.tcl) and the
# touch-up after it (5_5_touchup.tcl)

source [file join [file dirname [info script]] macro_buffers.tcl]
set ::flow_scripts [file dirname [file normalize [info script]]]

# the points of a net's routed wire
proc wire_points {net} {
  set points {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $points }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lappend points [lrange [$decoder getPoint] 0 1]
    }
  }
  return $points
}

# a detoured net gets a buf_8 on its own route, at the point farthest from both its driver and its loads
# beyond near (dbu) from the driver (or its farthest load), which drives those loads; a driver weaker than
# buf_8 gets a buf_8 beside it as well (5_3_eco.tcl, "detoured nets", gives why). the buffers are named
# prefix_index and prefix_drive_index; returns 1 when the net was split, 0 when it has no such point
proc split_net_on_route {net near prefix index} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || ![llength $loads]} { return 0 }
  if {[regexp {clk|clock_|sdlclkp} "[[[$driver getInst] getMaster] getName] [[$driver getInst] getName]"]} { return 0 }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  set farthest ""
  set longest -1
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $near} { lappend far $iterm }
    if {$distance > $longest} { set longest $distance; set farthest $iterm }
  }
  if {![llength $far]} { set far [list $farthest] }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set load_x [expr {$sum_x / [llength $far]}]
  set load_y [expr {$sum_y / [llength $far]}]
  set best ""
  set best_reach -1
  foreach point [wire_points $net] {
    lassign $point x y
    set reach [expr {min(abs($x - $driver_x) + abs($y - $driver_y), abs($x - $load_x) + abs($y - $load_y))}]
    if {$reach > $best_reach} { set best_reach $reach; set best $point }
  }
  if {$best eq "" || $best_reach < $near} { return 0 }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [lmap iterm $far {pin_of $iterm}] \
    -location [lmap value $best {ord::dbu_to_microns $value}] -buffer_name ${prefix}_$index -net_name detour_net

  # an antenna diode left on the driver's side keeps the old route out to the moved load beside it, so each
  # diode follows the nearest load that the net had. run r40's detour_net5847 kept 26 diodes and its whole
  # 2 mm route through two splits and stayed at 1.47 ns
  foreach diode $loads {
    if {[[[$diode getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
    lassign [$diode getAvgXY] found x y
    set nearest ""
    set shortest -1
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
      lassign [$iterm getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$shortest < 0 || $distance < $shortest} { set shortest $distance; set nearest $iterm }
    }
    if {$nearest eq ""} continue
    set target [$nearest getNet]
    if {$target ne "NULL" && $target ne [$diode getNet]} {
      $diode disconnect
      $diode connect $target
    }
  }

  # a weak driver still drove the route up to the split, 450 um from a clkbuf_1 with 1.83 ns at its end
  # (run r15), so the route gets a buf_8 beside the driver too
  if {[regexp {__(buf|clkbuf)_(8|12|16)$} [[[$driver getInst] getMaster] getName]]} { return 1 }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [pin_of $iterm] }
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads \
    -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
    -buffer_name ${prefix}_drive_$index -net_name detour_drive_net
  return 1
}

# pin access on the legalized placement, ahead of detailed routing
# the ECO's detailed routing of run r21 stopped on a pin without an access point (DRT-1231), so the round's
# new and moved cells are checked first. a cell with a pin that has no preferred access point moves by one
# to four sites, and the check runs again. the check runs in a session of its own: after pin_access, or
# after a stopped detailed_route, the next detailed_route of the same session routed every net again
# (46,243 violations after its first pass in the test on run r21's design, against 2,475 for the
# incremental route)
proc check_pin_access {tag insts} {
  set stages $::stages
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set step [$site getWidth]
  set cells $stages/${tag}_pin_access.cells
  set result $stages/${tag}_pin_access.txt
  for {set attempt 0} {1} {incr attempt} {
    set channel [open $cells w]
    puts $channel [join [lmap inst $insts {$inst getName}] \n]
    close $channel
    file delete $result
    write_db $stages/${tag}_pin_access.odb
    set channel [open $stages/${tag}_pin_access.tcl w]
    puts $channel "source $::flow_scripts/common.tcl\nsource $::flow_scripts/eco_common.tcl\npin_access_report"
    close $channel
    exec env PIN_ACCESS_DB=$stages/${tag}_pin_access.odb PIN_ACCESS_CELLS=$cells PIN_ACCESS_OUT=$result \
      openroad -no_init -no_splash -threads 12 -exit $stages/${tag}_pin_access.tcl \
      >& $stages/logs/${tag}_pin_access.log
    set channel [open $result]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {![regexp {^checked (\d+)$} [lindex $lines end] -> checked] || $checked != [llength $insts]} {
      error "stage $tag: the pin access check did not cover the [llength $insts] cells, see $stages/logs/${tag}_pin_access.log"
    }
    set missing [lmap line [lrange $lines 0 end-1] {expr {[lindex $line 0] eq "noaccess" ? $line : [continue]}}]
    puts "stage $tag: [llength $insts] new or moved cells, [llength $missing] of their pins without an access point"
    if {![llength $missing]} return
    if {$attempt == 4} { error "stage $tag: [lmap line $missing {lrange $line 1 2}] still have no access point" }
    set moving {}
    foreach line $missing { dict set moving [lindex $line 1] 1 }
    foreach name [dict keys $moving] {
      set inst [[ord::get_db_block] findInst $name]
      lassign [$inst getLocation] x y
      set shift [expr {($attempt % 2 ? -1 : 1) * ($attempt / 2 + 1) * $step}]
      $inst setLocation [expr {$x + $shift}] $y
      puts "stage $tag: $name moved by [ord::dbu_to_microns $shift] um for pin access"
    }
    detailed_placement
    global_connect
  }
}

# the child session of check_pin_access: pin access of the named cells on the saved database
proc pin_access_report {} {
  read_db $::env(PIN_ACCESS_DB)
  routing_layers
  pin_access
  set block [ord::get_db_block]
  set channel [open $::env(PIN_ACCESS_CELLS)]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set out [open $::env(PIN_ACCESS_OUT) w]
  set checked 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts $out "missing $name"
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {![llength [$iterm getPrefAccessPoints]]} { puts $out "noaccess $name [[$iterm getMTerm] getName]" }
    }
    incr checked
  }
  puts $out "checked $checked"
  close $out
}

# detailed routing of a round, tagged in its reports and messages
# the router can stop on a pin without an access point (DRT-1231) on a net that the round did not touch
# (run r14: RESET_B of a tone counter flop; run r28: RESET_B of u_regs/tone_base[7], after an ECO round of
# 1,103 cells, although a pin access run on the saved database gave that pin three access points). a second
# detailed_route in the same session carries the stopped one's state: in run r28 it started at the stopped
# pass's 13,065 violations, routed every net again and stayed at 13,065 from its fortieth pass on. so the
# session takes the wires off the nets of that pin's cell, saves the database and a resume note, and starts
# the stage's script again in a new session (VPC_RESUME), which reads that database and routes; the first
# session then ends with the new one's status. the pin is read from the stage's log, since the error carries
# only its code; at most three new sessions, each for a pin that the log has not named before
proc route_again {tag log} {
  set block [ord::get_db_block]
  set stages $::stages
  if {![catch {detailed_route -output_drc $stages/reports/route_drc_$tag.rpt -droute_end_iter 64 -verbose 1 \
      -save_guide_updates} message]} return
  flush stdout
  after 2000
  set pins {}
  if {[file readable $log]} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read [set channel [open $log]]]]
    close $channel
  }
  set seen [expr {[info exists ::env(VPC_RESUME_SEEN)] ? $::env(VPC_RESUME_SEEN) : 0}]
  set attempt [expr {[info exists ::env(VPC_RESUME_ATTEMPT)] ? $::env(VPC_RESUME_ATTEMPT) : 0}]
  if {[llength $pins] / 2 <= $seen} { error "detailed routing of $tag failed: $message" }
  if {$attempt >= 3} { error "detailed routing of $tag failed after three new sessions: $message" }
  set pin [string map {\\ ""} [lindex $pins end]]
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
  if {$inst eq "NULL"} { set inst [$block findInst [file dirname $pin]] }
  if {$inst eq "NULL"} { error "detailed routing of $tag failed at $pin, whose cell is not found" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  incr attempt
  set database $stages/${tag}_resume$attempt.odb
  write_db $database
  set note $stages/${tag}_resume$attempt.txt
  set channel [open $note w]
  puts $channel [dict merge $::resume_state [dict create tag $tag database $database]]
  close $channel
  puts "stage $tag: $pin has no access point; the nets of [$inst getName] lose their wires, and a new session routes again from $database"
  flush stdout
  set status 0
  if {[catch {exec env VPC_RESUME=$note VPC_RESUME_SEEN=[expr {[llength $pins] / 2}] VPC_RESUME_ATTEMPT=$attempt \
      openroad -no_init -no_splash -threads 4 -exit $::stage_script >@ stdout 2>@ stderr} result options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 1}]
  }
  puts "stage $tag: the new session ended with status $status"
  flush stdout
  exit $status
}

# the resume note of a new session (route_again), or an empty dict
proc resume_note {} {
  if {![info exists ::env(VPC_RESUME)]} { return {} }
  set channel [open $::env(VPC_RESUME)]
  set note [string trim [read $channel]]
  close $channel
  puts "stage resume: a new session from [dict get $note database], [dict get $note tag]"
  return $note
}

# antennas left by detailed routing get diodes and another routing pass, up to five rounds, since
# rerouted nets can break the rule again, and the repair takes one iteration on detailed routes (GRT-0121)
# only the new diodes move while they are legalized: cells that the legalizer moved here kept their old
# wires, and detailed routing then stopped on their broken nets (DRT-0206). returns the nets that still
# break the rule
proc repair_antenna_rounds {stage prefix} {
  set block [ord::get_db_block]
  set stages $::stages
  for {set round 1} {$round <= 5} {incr round} {
    set antennas [check_antennas -report_file $stages/reports/${prefix}antenna_round$round.rpt]
    puts "stage $stage: round $round, $antennas nets break the antenna rule"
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
      -output_drc $stages/reports/route_drc_${prefix}antenna$round.rpt
  }
  set antennas [check_antennas -report_file $stages/reports/${prefix}antenna.rpt]
  puts "stage $stage: $antennas nets break the antenna rule"
  return $antennas
}

# detoured repeater chains on setup paths below the margin
# a chain of buffers that the long-net repair strung along a detour stays on it through every repair: in run
# r28's routed design the path from sym_in_valid to u_ingress.sym_in_ready ran through sixteen buffers by way
# of the channel at x = 720 um, about 4.7 mm of route for 3.1 mm of distance, and missed setup by 1.1 ns.
# the last load of each such chain is taken off it and driven from the chain's start through new buf_12
# cells at most 400 um apart, through the nearest channel where a memory row lies between. the old chain
# keeps its other loads. returns the number of chains so straightened
proc channel_waypoints {start_x start_y end_x end_y} {
  set block [ord::get_db_block]
  set crossed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set low [expr {min($start_y, $end_y)}]
    set high [expr {max($start_y, $end_y)}]
    if {[$box yMin] > $low && [$box yMax] < $high} { set crossed 1; break }
    if {[$box yMin] < $high && [$box yMax] > $low && (($start_y < [$box yMin]) != ($end_y < [$box yMin]) || ($start_y > [$box yMax]) != ($end_y > [$box yMax]))} {
      set crossed 1
      break
    }
  }
  if {!$crossed} { return [list [list $start_x $end_y]] }
  set best ""
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set cost [expr {abs($start_x - $x) + abs($end_x - $x)}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x [$box yMin] [$box yMax]] }
  }
  if {$best eq ""} { return [list [list $start_x $end_y]] }
  lassign $best cost x low high
  set mouth [ord::microns_to_dbu 5.0]
  if {$start_y < $end_y} {
    return [list [list $x [expr {$low - $mouth}]] [list $x [expr {$high + $mouth}]]]
  }
  return [list [list $x [expr {$high + $mouth}]] [list $x [expr {$low - $mouth}]]]
}

proc straighten_chains {slack_limit tag} {
  set block [ord::get_db_block]
  set step [ord::microns_to_dbu 400.0]
  set least [ord::microns_to_dbu 500.0]
  set done {}
  set count 0
  foreach path [find_timing_paths -path_delay max -slack_max $slack_limit -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    # the data path's pins as database terminals, in order, the clock network left out
    set terms {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      lappend terms $iterm
    }
    set index 0
    while {$index < [llength $terms] - 1} {
      set first $index
      set chain {}
      while {$index + 1 < [llength $terms]} {
        set input [lindex $terms $index]
        set inst [$input getInst]
        if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]] || [regexp {^(spare_|macro_pin_|clock_)} [$inst getName]] ||
            [[$input getMTerm] getName] ne "A"} break
        lappend chain $inst
        incr index 2
      }
      if {[llength $chain] < 2 || $first == 0 || $index >= [llength $terms]} {
        incr index
        continue
      }
      set source [lindex $terms [expr {$first - 1}]]
      set sink [lindex $terms $index]
      if {[dict exists $done [$sink getInst]]} continue
      lassign [$source getAvgXY] found start_x start_y
      lassign [$sink getAvgXY] found end_x end_y
      set route 0
      set last [list $start_x $start_y]
      foreach inst [concat $chain [list [$sink getInst]]] {
        lassign [$inst getLocation] x y
        incr route [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        set last [list $x $y]
      }
      set points [concat [list [list $start_x $start_y]] [channel_waypoints $start_x $start_y $end_x $end_y] [list [list $end_x $end_y]]]
      set direct 0
      for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        incr direct [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      if {$route - $direct < $least || $direct > 0.7 * $route} continue

      # positions every step along the new way, from the sink back to the source
      set places {}
      set walked 0
      set next $step
      for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        while {$next < $walked + $length} {
          set along [expr {$next - $walked}]
          set horizontal [expr {abs($x1 - $x0)}]
          if {$along <= $horizontal} {
            lappend places [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
          } else {
            lappend places [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $horizontal)}]]
          }
          incr next $step
        }
        incr walked $length
      }
      set old_net [$sink getNet]
      set source_net [$source getNet]
      $sink disconnect
      $sink connect $source_net
      lappend ::eco_rerouted_nets [$old_net getName] [$source_net getName]
      set loads [list [pin_of $sink]]
      set number 0
      incr count
      foreach place [lreverse $places] {
        set name ${tag}_straight_${count}_[incr number]
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -load_pins $loads \
          -location [lmap value $place {ord::dbu_to_microns $value}] -buffer_name $name -net_name ${name}_net]]
        set loads [list [pin_of [$buffer findITerm A]]]
      }
      dict set done [$sink getInst] 1
      puts [format "stage %s: chain of %d buffers to %s straightened, %.0f um of route for %.0f um, %d new buffers" $tag \
        [llength $chain] [[$sink getInst] getName] [ord::dbu_to_microns $route] [ord::dbu_to_microns $direct] [llength $places]]
    }
  }
  return $count
}

# progress of a round, from the figures {setup hold violators} before and after it: less than 0.02 ns gained
# on setup and on hold and less than a tenth of the violators taken away is none
proc eco_progress {before after} {
  lassign $before setup hold violators
  lassign $after new_setup new_hold new_violators
  return [expr {$new_setup > $setup + 0.02 || $new_hold > $hold + 0.02 || $new_violators < 0.9 * $violators}]
}
