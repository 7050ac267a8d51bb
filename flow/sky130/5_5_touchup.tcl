set ::stage_script [file normalize [info script]]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
# a new session after a stopped detailed routing (eco_common.tcl, route_again) reads the database that the
# stopped one saved
set note [resume_note]
set ::resume_state {}
read_db [expr {[dict size $note] ? [dict get $note database] : "$stages/5_4_finish.odb"}]
source $platform/sky130hd/setRC.tcl
set_dont_use {*probe_p_8 *probec_p_8 *lpflow_*}
set block [ord::get_db_block]
set project [file normalize [file join [file dirname [info script]] .. ..]]
routing_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# touch-up on the sign-off's extraction of the finish stage's result
# the ECO's last extraction was clean, and the finish stage's diodes and reroutes on 180 nets then put one
# input at 1.54 ns against 1.5 ns (a buf_6 driving a 2.1 mm detour for 0.5 mm of distance) and one memory
# output at 27.77 fF against 27.56 fF (run r17). repair_design on that extraction resized drivers whose new
# nets were timed without wire and left 12 pins over (run r18), so this stage changes only the violating
# nets, in the ECO's own terms: a memory output gets a buf_4 just outside the memory's edge that takes all
# its loads, and any other net a buf_8 on its own route (eco_common.tcl, split_net_on_route). setup and hold
# are repaired only where the extraction shows a miss, with the ECO's margins. the touched nets are routed
# again, their antennas repaired, and the result extracted again, until an extraction shows no miss, at
# most three rounds of changes
set hold_margin [expr {$::margin_hold_ns + 0.1}]
set setup_margin [expr {$::margin_setup_ns + 0.2}]
set near [ord::microns_to_dbu 150.0]
set log [file join $stages logs 5_5_touchup.log]

proc extract {tag db} {
  global project stages
  set out $stages/touchup_parasitics_$tag
  catch {exec sh -c "cd $project && signoff run signoff/vpc_slice.toml --only parasitics --out $out \
    -D routed=$db -j 3 > $stages/logs/touchup_parasitics_$tag.log 2>&1"}
  set channel [open $stages/logs/touchup_parasitics_$tag.log]
  set last [lindex [split [string trim [read $channel]] \n] end]
  close $channel
  if {![string match "SIGNOFF PARTIAL*" $last]} {
    error "the sign-off's extraction of $db failed, see $stages/logs/touchup_parasitics_$tag.log"
  }
  read_spef -corner slow $out/parasitics/ss_100C_1v60.spef
  read_spef -corner fast $out/parasitics/ff_n40C_1v95.spef
}

# a weak driver of a net with no point for a split gets a buf_8 beside it that takes all its loads
# a flop's Q drove 103 fF with three diodes to 1.511 ns against 1.5 ns at the slow corner, on a route that
# stays within 150 um of its loads (run r26's touch-up). returns 1 when the buffer was inserted
proc buffer_at_driver {net name} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads [pin_of $iterm] }
  }
  if {$driver eq "" || ![llength $loads] || [[[$driver getInst] getMaster] isBlock]} { return 0 }
  if {[regexp {__(buf|clkbuf)_(8|12|16)$} [[[$driver getInst] getMaster] getName]]} { return 0 }
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name drive_net
  return 1
}

# repair_design and abc use clkbuf cells as plain data buffers, and split_net_on_route leaves every net that a
# clkbuf drives alone as a clock net. a data net's clkbuf driver therefore becomes the buf of the same drive
# first (run r40: net4918 from a clkbuf_16 went around the centre channel, 0.52 pF and 1.78 ns at its D pin).
# a net is data when it is a signal net, no pin on it is a clock pin or the input of a clock cell, and its
# driver's input is a signal net. returns 1 when the driver was swapped
proc data_driver_off_clock_cells {net} {
  if {[$net getSigType] ne "SIGNAL"} { return 0 }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 0 }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[regexp {__(clkbuf|clkinv|clkdlybuf|sdlclkp)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  if {$driver eq ""} { return 0 }
  set inst [$driver getInst]
  if {![regexp {__clkbuf_(1|2|4|8|16)$} [[$inst getMaster] getName] -> drive] || [string match clock_* [$inst getName]]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [$input getSigType] ne "SIGNAL"} { return 0 }
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_$drive]
  return 1
}

# the signal nets of the slew and capacitance violators in the sign-off's own reports of the extraction, every
# mode and corner, and in the session's view. the session's view with both corners loaded did not show the
# memory output at 27.77 fF that the sign-off's report of the slow corner shows (run r17's finish stage). the
# memory's input slew limit of 0.04 ns is where its Liberty is characterized, not the electrical limit, which
# is the SDC's (those pins are held to 0.5 ns by the ECO and by make macro-pins), so slew lines with a limit
# under 0.1 ns are left out
proc violating_nets {folder report} {
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
  set files [concat [list $report] [glob -nocomplain $folder/timing/*/*/max_slew.rpt $folder/timing/*/*/max_capacitance.rpt]]
  if {[llength $files] < 13} { error "the sign-off's slew and capacitance reports are missing in $folder/timing" }
  set nets {}
  foreach file $files {
    set channel [open $file]
    set slew [string match *max_slew* $file]
    foreach line [split [read $channel] \n] {
      if {![string match *VIOLATED* $line]} continue
      if {$slew && [lindex $line 1] < 0.1} continue
      set name [lindex $line 0]
      set block [ord::get_db_block]
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]] }
      if {$slash > 0 && $inst ne "NULL" && [set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]] ne "NULL"} {
        set net [$iterm getNet]
      } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
        set net [$port getNet]
      } else {
        error "violator $name in $file is not found"
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set nets [$net getName] $net }
    }
    close $channel
  }
  return $nets
}

# clock leaves
# the sign-off holds register clock pins to 150 ps at the typical corner, which the session's slow and fast
# view does not show. in run r26 four clkbuf_8 that split the trunk taps' free registers into groups of 21 to
# 40 left 112 pins at up to 273 ps, so a session of its own reads the typical extraction, and every clock
# buffer with a register pin over 140 ps becomes a clkbuf_16
proc slow_clock_leaves {database spef} {
  global stages platform
  set result $stages/touchup_clock_leaves.txt
  set script $stages/touchup_clock_leaves.tcl
  set channel [open $script w]
  puts $channel [join [list \
    "read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib" \
    "read_liberty $platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" \
    "read_db $database" "read_spef $spef" "set ::clock_tree_built 1" "read_sdc $::env(VPC_SDC)" \
    "set out \[open $result w\]" \
    "set pins 0" \
    "foreach pin \[all_registers -clock_pins\] \{" \
    "  if \{\[string match *sram* \[get_property \[get_cells -of_objects \$pin\] ref_name\]\]\} continue" \
    "  if \{max(\[get_property \$pin slew_max_rise\], \[get_property \$pin slew_max_fall\]) <= 0.140\} continue" \
    "  incr pins" \
    "  foreach driver \[get_pins -of_objects \[get_nets -of_objects \$pin\] -filter \"direction == output\"\] \{ puts \$out \"driver \[get_full_name \[get_cells -of_objects \$driver\]\] \[get_property \[get_cells -of_objects \$driver\] ref_name\]\" \}" \
    "\}" \
    "puts \$out \"pins \$pins\"" \
    "close \$out"] \n]
  close $channel
  file delete $result
  exec openroad -no_init -no_splash -threads 4 -exit $script >& $stages/logs/touchup_clock_leaves.log
  set channel [open $result]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {![regexp {^pins (\d+)$} [lindex $lines end] -> pins]} { error "the clock leaf check gave no count, see $stages/logs/touchup_clock_leaves.log" }
  set drivers {}
  foreach line [lsort -unique [lrange $lines 0 end-1]] {
    lassign $line word name master
    if {[regexp {__clkbuf_(1|2|4|8|16)$} $master]} {
      lappend drivers [list $name $master]
    } else {
      puts "stage touchup: clock driver $name ($master) has register pins over 140 ps and is left as it is"
    }
  }
  puts "stage touchup: $pins register clock pins over 140 ps at the typical corner, behind [llength $drivers] clock buffers"
  return $drivers
}

# a clkbuf_16 whose far registers still see over 140 ps gets a twin on the same input net, at the centre of
# the farther half of its registers, which takes that half: the wire, not the drive, sets those edges (two
# leaves of 29 and 40 registers kept 165 and 171 ps behind a clkbuf_16 in run r26), and a twin adds no level
proc clone_clock_driver {inst name} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  lassign [$inst getLocation] x y
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found load_x load_y
    lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm $load_x $load_y]
  }
  set loads [lsort -real -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  if {[llength $far] < 2} {
    puts "stage touchup: clock driver [$inst getName] has too few loads to share and is left as it is"
    return
  }
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    incr sum_x [lindex $entry 2]
    incr sum_y [lindex $entry 3]
  }
  set twin [odb::dbInst_create $block [$inst getMaster] $name]
  $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $twin setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$twin findITerm A] connect $input
  [$twin findITerm X] connect $net
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $net
  }
  puts "stage touchup: clock driver [$inst getName] shares its [llength $loads] registers with $name, which takes the farther [llength $far]"
}

# cells within a site of a conb_1 break the tie's padding (npc.2), which the legalizer keeps only around cells
# that it moves itself: in run r36 the finish stage's antenna repair set a diode right beside a spare tie, and
# the touch-up's placement check stopped on it (DPL-0033). such a neighbour takes the ties' padding and is
# legalized again with every other cell held, before the round's moved cells are routed again. returns the
# number of neighbours
proc keep_tie_padding {} {
  set block [ord::get_db_block]
  set width [[[lindex [$block getRows] 0] getSite] getWidth]
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      set box [$inst getBBox]
      dict lappend ties [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set neighbours {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED}} continue
    set box [$inst getBBox]
    if {![dict exists $ties [$box yMin]] || [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
    foreach tie [dict get $ties [$box yMin]] {
      lassign $tie left right
      if {([$box xMax] > $left - $width && [$box xMax] <= $left) || ([$box xMin] < $right + $width && [$box xMin] >= $right)} {
        lappend neighbours $inst
        break
      }
    }
  }
  if {![llength $neighbours]} { return 0 }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $neighbours {
    set status([$inst getName]) [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    dpl::set_padding_inst $inst 1 1
    puts "stage touchup: [$inst getName] stands within a site of a tie"
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  foreach inst $neighbours { $inst setPlacementStatus $status([$inst getName]) }
  return [llength $neighbours]
}

proc touchup_round {round nets leaves} {
  global block stages near hold_margin setup_margin log
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }

  global_route -start_incremental
  set strong [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set clones 0
  foreach entry $leaves {
    lassign $entry name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} {
      puts "stage touchup: round $round, clock driver $name is not found and is left as it is"
    } else {
      if {[[$inst getMaster] getName] ne [$strong getName]} {
        $inst swapMaster $strong
        puts "stage touchup: round $round, clock driver $name made a clkbuf_16"
      }
      if {[[$inst getMaster] getName] eq [lindex $entry 1] || [[[$inst findITerm X] getNet] getITermCount] > 16} {
        clone_clock_driver $inst clock_clone_${round}_[incr clones]
      }
    }
  }
  set split 0
  set buffered 0
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[data_driver_off_clock_cells $net]} {
      puts "stage touchup: round $round, net $name: its clkbuf driver becomes a buf of the same drive"
    }
    if {$driver ne "" && [[[$driver getInst] getMaster] isBlock] && [llength $loads]} {
      buffer_at_macro_edge $driver [lmap load $loads {pin_of $load}] touchup_macro_${round}_[incr buffered]
      puts "stage touchup: round $round, memory output [[$driver getInst] getName]/[[$driver getMTerm] getName] buffered at its pin"
    } elseif {[split_net_on_route $net $near touchup_detour_$round [expr {$split + 1}]]} {
      incr split
      puts "stage touchup: round $round, net $name split on its route"
    } elseif {[buffer_at_driver $net touchup_drive_${round}_[expr {$split + 1}]]} {
      incr split
      puts "stage touchup: round $round, net $name has no point on its route for a split, a buf_8 beside its driver takes its loads"
    } else {
      puts "stage touchup: round $round, net $name has no point on its route for a split and is left as it is"
    }
  }
  upsize_weak_drivers
  set ::eco_rerouted_nets {}
  straighten_chains $setup_margin touchup$round
  # buffer removal crashed OpenROAD here (signal 11 in Resizer::stitchTrees, run r36's third round)
  if {[sta::worst_slack -max] < $::margin_setup_ns} {
    repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin $setup_margin
  }
  if {[sta::worst_slack -min] < $::margin_hold_ns} { repair_timing -hold -hold_margin $hold_margin }
  report_slack "touchup $round"

  # only new and resized cells are legalized, and their nets routed again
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
  set moved [keep_tie_padding]
  if {$moved} { puts "stage touchup: round $round, $moved cells beside a tie legalized again with the ties' padding" }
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
  foreach name $::eco_rerouted_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "stage touchup: round $round, $changed new or resized cells, [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $stages/reports/congestion_touchup$round.rpt

  set_thread_count 12
  route_again touchup$round $log
  repair_antenna_rounds "touchup $round, antenna" touchup${round}_
  set_thread_count 4
}

set database $stages/5_4_finish.odb
set first 1
if {[dict size $note]} {
  set round [dict get $note round]
  if {[dict exists $note last_state]} { set last_state [dict get $note last_state] }
  set ::resume_state [dict create round $round {*}[expr {[info exists last_state] ? [list last_state $last_state] : {}}]]
  set ::clock_tree_built 1
  read_sdc $::env(VPC_SDC)
  margin_limits
  set_thread_count 12
  route_again touchup$round $log
  repair_antenna_rounds "touchup $round, antenna" touchup${round}_
  set_thread_count 4
  set database $stages/5_5_touchup_round$round.odb
  write_db $database
  set first [expr {$round + 1}]
}
for {set round $first} {1} {incr round} {
  extract round$round $database
  if {$round == 1} {
    set ::clock_tree_built 1
    read_sdc $::env(VPC_SDC)
    margin_limits
  }
  report_slack "touchup check $round"
  set nets [violating_nets $stages/touchup_parasitics_round$round $stages/reports/touchup${round}_electrical.rpt]
  report_checks -path_delay max -group_path_count 20 -format end > $stages/reports/touchup${round}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -format end > $stages/reports/touchup${round}_hold.rpt
  puts "stage touchup: extraction $round, [dict size $nets] nets with slew or capacitance violators"
  set leaves [slow_clock_leaves $database $stages/touchup_parasitics_round$round/parasitics/tt_025C_1v80.spef]
  if {![dict size $nets] && ![llength $leaves] && [sta::worst_slack -max] >= $::margin_setup_ns &&
      [sta::worst_slack -min] >= $::margin_hold_ns} {
    puts "stage touchup: extraction $round shows no miss"
    break
  }
  if {$round > 3} {
    puts "stage touchup: extraction $round still shows misses after three rounds, left to the sign-off"
    break
  }

  # once the sign-off's limits hold, a round that gained less than 0.02 ns and took away less than a tenth of
  # the nets over the margins is the last
  # the memories' address and mask pins carry the view's 0.04 ns limit in these reports, and the sign-off
  # holds them to the sdc's 1.5 ns instead, so they are skipped as violating_nets skips them
  set bare 0
  foreach file [glob -nocomplain $stages/touchup_parasitics_round$round/timing/*/*/max_slew.rpt \
      $stages/touchup_parasitics_round$round/timing/*/*/max_capacitance.rpt] {
    set channel [open $file]
    set slew [string match *max_slew* $file]
    foreach line [split [read $channel] \n] {
      if {[string match *VIOLATED* $line] && !($slew && [lindex $line 1] < 0.1)} { incr bare }
    }
    close $channel
  }
  set state [list [sta::worst_slack -max] [sta::worst_slack -min] [dict size $nets]]
  if {[info exists last_state] && !$bare && ![llength $leaves] && [sta::worst_slack -max] >= 0 &&
      [sta::worst_slack -min] >= 0 && ![eco_progress $last_state $state]} {
    puts "stage touchup: extraction $round meets the sign-off's limits, and round [expr {$round - 1}] made no progress on the margins"
    break
  }
  # with no net or clock pin left to mend, a round can only repair setup. the repair gained at most 0.06 ns on
  # the tone counter's path in the eco's rounds, and its call in the third round stopped openroad twice
  # (signal 11 in buffer removal, then RSZ-0074 on a net of that path, run r36), so the stage ends here
  if {[info exists last_state] && !$bare && ![dict size $nets] && ![llength $leaves] &&
      [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= $::margin_hold_ns &&
      [sta::worst_slack -max] < [lindex $last_state 0] + 0.02} {
    puts "stage touchup: extraction $round misses only the setup margin, which round [expr {$round - 1}] did not gain"
    break
  }
  set last_state $state
  set ::resume_state [dict create round $round last_state $last_state]
  touchup_round $round $nets $leaves
  set database $stages/5_5_touchup_round$round.odb
  write_db $database
}

# filler cells in every gap, with their rails on the supplies
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_db $stages/final.odb
write_def $stages/final.def
write_verilog $stages/final.v
