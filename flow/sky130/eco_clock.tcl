# clock tree repairs of the eco rounds, on the sign-off's extraction
source [file join [file dirname [info script]] balance_clock.tcl]

# long clock nets
# the builder routed some level-3 nets 2.4 to 2.9 mm, from the south edge to the north strip, with one
# clkbuf_16 driving up to 670 fF, and their far pins saw 1.55 ns at the slow corner (run r15). the limit
# here is the design's 1.5 ns less the 20% that repair_long_nets keeps for the finish stage's diodes
# the new nets have no extraction until the next round and are timed without wire, so in a round
# trim_port_skew runs ahead of this, and the next round's trim takes up the split branches
proc pin_slew {iterm} {
  set pin [get_pins [iterm_pattern $iterm]]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc split_clock_nets {{limit 1.2}} {
  global block
  set split {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] < 2} continue
    set worst [tcl::mathfunc::max {*}[lmap iterm $loads {pin_slew $iterm}]]
    if {$worst <= $limit} continue
    dict set split [$net getName] [list $net $driver $loads $worst]
  }

  set count 0
  dict for {name entry} $split {
    lassign $entry net driver loads worst
    lassign [$driver getAvgXY] found driver_x driver_y
    set distances {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend distances [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
    }
    set distances [lsort -real -index 0 $distances]
    set farthest [lindex $distances end 0]

    # far group: the loads beyond half the farthest distance, or the farther half when the driver stands apart
    set far [lmap entry $distances {expr {[lindex $entry 0] > $farthest / 2 ? [lindex $entry 1] : [continue]}}]
    if {[llength $far] == [llength $loads]} {
      set far [lmap entry [lrange $distances [expr {[llength $distances] / 2}] end] {lindex $entry 1}]
    }
    lassign [sink_spread $far] centre spread
    set cell [expr {$spread > 400.0 || [llength $far] > 8 ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkbuf_8"}]
    insert_buffer -buffer_cell $cell -load_pins [lmap iterm $far {get_pins [iterm_pattern $iterm]}] \
      -location $centre -buffer_name clock_split_eco -net_name clock_split_eco_net
    set branch [[lindex $far 0] getNet]
    $branch setSigType CLOCK
    set buffer [[net_driver $branch] getInst]
    incr count
    puts [format "stage eco: clock net %s (%.0f um to its farthest load, %.2f ns) split, %d of %d loads behind %s %s at %.0f %.0f um" \
      $name [ord::dbu_to_microns $farthest] $worst [llength $far] [llength $loads] [$buffer getName] \
      [regsub {^sky130_fd_sc_hd__} $cell ""] {*}$centre]
  }
  puts "stage eco: $count clock nets over [format %.2f $limit] ns split"
  return $count
}

# port skew
# the port budgets are set against the clock's mean arrival (at_mean_arrival in the sdc), so every register
# on a port path must stay near the mean at every corner. balancing left lane 1 up to 0.81 ns late at the
# slow corner behind chains of delay cells (run r15). the chains are trimmed or lengthened by swapping
# their cells, which keeps each cell in its own site, or by taking a cell out
proc clock_arrivals {clock} {
  global clock_pin
  set arrivals {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} { error "clock $clock reaches no register" }
  dict for {pin corners} [dict get $all $clock] {
    set name [get_full_name $pin]
    set clock_pin($name) $pin
    dict set arrivals $name [dict map {corner time} $corners {expr {$time * 1e9}}]
  }
  return $arrivals
}

proc arrival_means {arrivals} {
  set sums {}
  dict for {pin corners} $arrivals {
    dict for {corner time} $corners {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [dict size $arrivals]}}]
}

# registers with a timing path from an input or to an output
# the reset ports reach only asynchronous pins, whose checks ignore the clock's latency, and the ports held
# by case analysis reach nothing
proc port_registers {arrivals} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} { lappend inputs $port }
  }
  set owners {}
  dict for {pin corners} $arrivals { dict set owners [file dirname $pin] $pin }
  set found {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set name [get_full_name $pin]
    if {[regexp {/(RESET_B|SET_B)$} $name]} continue
    if {[dict exists $owners [file dirname $name]]} { dict set found [dict get $owners [file dirname $name]] 1 }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# tree cells from a clock pin up to the port, lowest first
proc clock_path {iterm} {
  set cells {}
  while {[set driver [net_driver [$iterm getNet]]] ne ""} {
    set inst [$driver getInst]
    lappend cells $inst
    if {[set iterm [clock_input $inst]] eq ""} break
  }
  return $cells
}

# register clock pins below a tree cell, kept until the tree changes
proc clock_sinks {inst arrivals} {
  global sinks_below
  set name [$inst getName]
  if {[info exists sinks_below($name)]} { return $sinks_below($name) }
  set sinks {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [set net [$out getNet]] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
      set pin [iterm_name $iterm]
      if {[dict exists $arrivals $pin]} {
        lappend sinks $pin
      } elseif {[regexp {__(clkbuf|clkinv|buf|inv|sdlclkp|dlclkp|clkdlybuf4s\d+)_} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks {*}[clock_sinks [$iterm getInst] $arrivals]
      }
    }
  }
  set sinks_below($name) $sinks
  return $sinks
}

proc clock_time {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict map {corner time} [lindex $times 1] {expr {$time * 1e9}}]
}

# excess over the target of every port register after a shift of the sinks below a cell, the mean moving
# with them by their share of the clock's sinks
proc skew_excess {offsets below moved shift total target} {
  set excess 0.0
  dict for {pin corners} $offsets {
    set worst 0.0
    dict for {corner offset} $corners {
      set time [expr {[dict get $shift $corner] * $moved / double($total)}]
      if {[dict exists $below $pin]} { set time [expr {$time - [dict get $shift $corner]}] }
      set worst [expr {max($worst, abs($offset - $time))}]
    }
    set excess [expr {$excess + max(0.0, $worst - $target)}]
  }
  return $excess
}

# port registers below a cell that a shift takes beyond the target on the other side
proc pushed_over {offsets below shift target late} {
  set beyond {}
  dict for {pin _} $below {
    if {![dict exists $offsets $pin]} continue
    dict for {corner offset} [dict get $offsets $pin] {
      set moved [expr {$offset + [dict get $shift $corner]}]
      if {($late && $moved < -$target) || (!$late && $moved > $target)} { lappend beyond $pin; break }
    }
  }
  return $beyond
}

# the change on one offender's path that takes the most excess off the port registers without taking any
# of those below the changed cell beyond the target on the other side. a cell above more than a quarter of
# the clock's sinks is left alone, since the mean would follow most of what it moves. swaps are timed by
# trial, since a swap keeps the extracted wires, and a removal is estimated from the cell's own delay
proc trim_branch {pin offsets arrivals target} {
  global clock_pin
  set db [ord::get_db]
  set ladder {clkdlybuf4s50_1 clkdlybuf4s25_1 clkdlybuf4s18_1 clkdlybuf4s15_1 clkbuf_1 clkbuf_2}
  set total [dict size $arrivals]
  set late [expr {[tcl::mathfunc::max {*}[dict values [dict get $offsets $pin]]] > 0}]
  set before [clock_time $clock_pin($pin)]
  set zero [dict map {corner time} $before {expr {0.0}}]
  set excess [skew_excess $offsets {} 0 $zero $total $target]
  set best ""
  set best_gain 0.0
  set best_removal ""
  set removal_gain 0.0
  foreach inst [clock_path [sta::sta_to_db_pin $clock_pin($pin)]] {
    set master [$inst getMaster]
    set kind [regsub {^sky130_fd_sc_hd__} [$master getName] ""]
    if {$kind ni $ladder} continue
    set sinks [clock_sinks $inst $arrivals]
    if {[llength $sinks] > $total / 4} continue
    set below {}
    foreach sink $sinks { dict set below $sink 1 }

    foreach other $ladder {
      if {$other eq $kind} continue
      set candidate [$db findMaster sky130_fd_sc_hd__$other]
      if {[$candidate getWidth] > [$master getWidth]} continue
      $inst swapMaster $candidate
      set after [clock_time $clock_pin($pin)]
      $inst swapMaster $master
      set shift [dict map {corner time} $after {expr {$time - [dict get $before $corner]}}]
      if {$late != ([tcl::mathfunc::max {*}[dict values $shift]] < 0)} continue
      if {[llength [pushed_over $offsets $below $shift $target $late]]} continue
      set gain [expr {$excess - [skew_excess $offsets $below [llength $sinks] $shift $total $target]}]
      if {$gain > $best_gain + 1e-6} {
        set best_gain $gain
        set best [list swap $inst $candidate $shift [llength $sinks]]
      }
    }

    if {$late && [string match *clock_delay_* [$inst getName]]} {
      set into [clock_time [get_pins [iterm_pattern [clock_input $inst]]]]
      set out [clock_time [get_pins [iterm_pattern [$inst findITerm X]]]]
      set shift [dict map {corner time} $out {expr {[dict get $into $corner] - $time}}]
      if {[llength [pushed_over $offsets $below $shift $target $late]]} continue
      set gain [expr {$excess - [skew_excess $offsets $below [llength $sinks] $shift $total $target]}]
      if {$gain > $removal_gain + 1e-6} {
        set removal_gain $gain
        set best_removal [list remove $inst "" $shift [llength $sinks]]
      }
    }
  }
  sta::worst_slack_cmd max

  # a removal only where no swap brings the offender within the target
  if {$best ne ""} {
    set worst 0.0
    dict for {corner offset} [dict get $offsets $pin] {
      set worst [expr {max($worst, abs($offset + [dict get [lindex $best 3] $corner]))}]
    }
    if {$worst <= $target || $best_gain >= $removal_gain} { return $best }
  }
  return $best_removal
}

proc remove_clock_cell {inst} {
  set input [[clock_input $inst] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $input setSigType CLOCK
  # its wire no longer reaches the moved pins, so the round routes it again
  lappend ::eco_rerouted_nets [$input getName]
}

proc trim_port_skew {{target 0.35} {clock core_clk} {passes 60}} {
  global sinks_below
  set swaps 0
  set removals 0
  for {set pass 1} {1} {incr pass} {
    set arrivals [clock_arrivals $clock]
    if {$pass == 1} { set ports [port_registers $arrivals] }
    set means [arrival_means $arrivals]
    set offsets {}
    set offenders {}
    dict for {pin _} $ports {
      if {![dict exists $arrivals $pin]} continue
      set worst 0.0
      dict for {corner time} [dict get $arrivals $pin] {
        set offset [expr {$time - [dict get $means $corner]}]
        dict set offsets $pin $corner $offset
        if {abs($offset) > abs($worst)} { set worst $offset }
      }
      if {abs($worst) > $target} { lappend offenders [list $pin $worst] }
    }
    set offenders [lsort -real -decreasing -index 1 [lmap entry $offenders {list [lindex $entry 0] [expr {abs([lindex $entry 1])}]}]]
    if {$pass == 1} {
      puts [format "stage eco: %s mean arrival %s, %d port registers, %d beyond %.2f ns of the mean" $clock \
        [join [lmap {corner mean} $means {format "%.3f ns %s" $mean $corner}] ", "] [dict size $ports] [llength $offenders] $target]
    }
    if {![llength $offenders] || $pass > $passes} break

    set change ""
    foreach entry $offenders {
      set change [trim_branch [lindex $entry 0] $offsets $arrivals $target]
      if {$change ne ""} break
    }
    if {$change eq ""} break
    lassign $change action inst master shift count
    set name [$inst getName]
    set from [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""]
    set moved [join [lmap {corner time} $shift {format "%+.3f ns %s" $time $corner}] ", "]
    if {$action eq "swap"} {
      $inst swapMaster $master
      incr swaps
      puts "stage eco: $name $from to [regsub {^sky130_fd_sc_hd__} [$master getName] ""], $count sinks below moved $moved"
    } else {
      remove_clock_cell $inst
      incr removals
      puts "stage eco: $name ($from) taken out, $count sinks below moved $moved (estimated)"
    }
    array unset sinks_below
  }
  puts [format "stage eco: %s port skew, %d delay cells swapped and %d taken out, %d port registers left beyond %.2f ns" \
    $clock $swaps $removals [llength $offenders] $target]
  return [list $swaps $removals [llength $offenders]]
}
