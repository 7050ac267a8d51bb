# memory pin buffers, placed before detailed routing (5_1_groute.tcl) and kept by the ECO rounds and the
# touch-up (5_3_eco.tcl, 5_5_touchup.tcl)

# the timing pin of a database pin
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_pin_buffer {inst} {
  return [regexp {(^|/)(macro_pin|touchup_macro)_} [$inst getName]]
}

# a spot just outside the memory's edge beside the pin, in dbu
# the memories of lanes 0 and 3 stand flush with the core's west and east edges, where a hard blockage
# fills the strip beside them, and a spot there was legalized to the memory's corner 90 to 230 um away. a
# pin on such a side gets its spot at the nearer end of that side instead, below or above the memory
proc spot_blocked {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if {$x <= [$core xMin] || $x >= [$core xMax] || $y <= [$core yMin] || $y >= [$core yMax]} { return 1 }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  return 0
}

proc macro_edge_spot {iterm} {
  set box [[$iterm getInst] getBBox]
  set reach [ord::microns_to_dbu 12.0]
  lassign [$iterm getAvgXY] found x y
  if {$y >= [$box yMax] - 2000} {
    return [list $x [expr {[$box yMax] + $reach}]]
  } elseif {$y <= [$box yMin] + 2000} {
    return [list $x [expr {[$box yMin] - $reach}]]
  }
  set side_x [expr {$x <= [$box xMin] + 2000 ? [$box xMin] - $reach : [$box xMax] + $reach}]
  if {![spot_blocked $side_x $y]} { return [list $side_x $y] }
  set end_y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $reach : [$box yMax] + $reach}]
  return [list $x $end_y]
}

# a buf_4 at that spot, driving the given timing pins
proc buffer_at_macro_edge {iterm targets name} {
  lassign [macro_edge_spot $iterm] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $targets \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name macro_pin_net
}

proc iterm_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# memory pins
# repair_design resizes the drivers of routed nets but does not split them, and memory address pins saw up
# to 1.28 ns against the view's 0.5 ns, and read-data pins drove up to 121 fF against 27.6 fF. an input
# over 0.4 ns gets a buf_4 just outside the memory's edge, and an output over its limit a buf_4 that takes
# all its loads. an input driven from more than 50 um away gets one as well: the memories' met4 pins
# take long met4 wires, and two such din nets kept their antenna violations through three rounds of
# diodes (run r13)
# a pin that already has its buffer gets no second one: each ECO round of run r19 buffered again the pins
# whose buffers the round before had left in a channel, which gave 223 chained buffers up to 242 um from
# their pins. a buffer more than 50 um from its spot goes back there, and one whose pin is still slow becomes
# a buf_8
proc buffer_macro_pins {tag} {
  set block [ord::get_db_block]
  set far [ord::microns_to_dbu 50.0]
  set report [file join $::stages reports ${tag}_macro_pins_cap.rpt]
  report_check_types -max_capacitance -violators > $report
  set overloaded {}
  foreach line [split [read [set channel [open $report]]] \n] {
    if {[string match *VIOLATED* $line]} { dict set overloaded [lindex $line 0] 1 }
  }
  close $channel
  set count 0
  set moved 0
  set resized 0
  set buf_8 [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set name [[$iterm getMTerm] getName]
      if {[string match clk* $name]} continue
      set pin [pin_of $iterm]
      if {[$iterm isOutputSignal]} {
        set loads [lmap load [$net getITerms] {expr {$load eq $iterm ? [continue] : $load}}]
        if {![llength $loads]} continue
        set buffer ""
        foreach load $loads {
          if {[is_pin_buffer [$load getInst]]} { set buffer [$load getInst] }
        }
        if {$buffer ne ""} {
          lassign [macro_edge_spot $iterm] x y
          lassign [[$buffer findITerm A] getAvgXY] found buffer_x buffer_y
          if {abs($buffer_x - $x) + abs($buffer_y - $y) > $far} {
            $buffer setLocation $x $y
            incr moved
          }
          continue
        }
        if {![dict exists $overloaded [get_full_name $pin]]} continue
        set targets [lmap load $loads {pin_of $load}]
      } else {
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$driver ne "" && [is_pin_buffer [$driver getInst]]} {
          set buffer [$driver getInst]
          lassign [macro_edge_spot $iterm] x y
          lassign [$driver getAvgXY] found driver_x driver_y
          if {abs($driver_x - $x) + abs($driver_y - $y) > $far} {
            $buffer setLocation $x $y
            incr moved
          } elseif {$slew > 0.4 && [[$buffer getMaster] getName] ne [$buf_8 getName]} {
            $buffer swapMaster $buf_8
            incr resized
          }
          continue
        }
        set distance [expr {$driver eq "" ? 0 : [iterm_distance $iterm $driver]}]
        if {$slew <= 0.4 && $distance <= $far} continue
        set targets $pin
      }
      buffer_at_macro_edge $iterm $targets macro_pin_[incr count]
    }
  }
  puts "stage $tag: $count memory pins buffered, $moved pin buffers moved back to their pins, $resized resized"
  return [expr {$count + $moved + $resized}]
}
