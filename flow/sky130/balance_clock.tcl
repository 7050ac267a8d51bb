# latency balancing after the tree
# the tree builder leaves the gated branches, the memories and the free registers up to 2.5 ns apart at the
# slow corner, so each early branch gets delay cells at its root until every sink is within the tolerance of
# its clock's latest sink

proc sink_latencies {} {
  sta::find_requireds
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set latest ""
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        set edge [lindex [sta::Clock_waveform [get_clocks $clock]] 0]
        set latency [expr {[$path arrival] * 1e9 - $edge}]
        if {$latest eq "" || $latency > [lindex $latest 1]} {
          set latest [list $clock $latency]
        }
      }
      $paths finish
    }
    if {$latest ne ""} {
      dict set latencies [string map {\\ ""} [get_full_name $pin]] $latest
    }
  }
  return $latencies
}

# odb escapes the brackets in names and the timer doesn't
proc iterm_name {iterm} {
  return [string map {\\ ""} [iterm_pattern $iterm]]
}

proc iterm_pattern {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# walks the tree below a net, returning the latest sink latency under it and noting each cell's
proc subtree_latest {net latencies} {
  global tree_latest tree_children tree_sinks
  set latest -1e9
  set sinks {}
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set name [iterm_name $iterm]
    if {[dict exists $latencies $name]} {
      lappend sinks $iterm
      set latest [expr {max($latest, [lindex [dict get $latencies $name] 1])}]
      continue
    }
    set inst [$iterm getInst]
    # the tree builder's dummy loads drive nothing
    if {![llength [lmap out [$inst getITerms] {expr {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL" ? 1 : [continue]}}]]} continue
    if {![regexp {__(clkbuf|clkinv|buf|inv|sdlclkp|dlclkp|clkdlybuf4s\d+)_} [[$inst getMaster] getName]]} {
      error "clock net [$net getName] reaches $name, which is neither a sink nor a clock cell"
    }
    foreach out [$inst getITerms] {
      if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} continue
      lappend children $iterm
      set child_latest [subtree_latest [$out getNet] $latencies]
      set tree_latest([iterm_name $iterm]) $child_latest
      set latest [expr {max($latest, $child_latest)}]
    }
  }
  set tree_children([$net getName]) $children
  set tree_sinks([$net getName]) $sinks
  return $latest
}

proc delay_cell {deficit} {
  # slow-corner delays of one cell driving one clock-buffer input, with some margin
  foreach {cell delay} {sky130_fd_sc_hd__clkdlybuf4s50_1 1.05 sky130_fd_sc_hd__clkdlybuf4s25_1 0.70 \
      sky130_fd_sc_hd__clkdlybuf4s18_1 0.58 sky130_fd_sc_hd__clkbuf_2 0.38 sky130_fd_sc_hd__clkbuf_1 0.25} {
    if {$delay <= $deficit} {
      return $cell
    }
  }
  return ""
}

proc delay_chain {deficit} {
  array set delay {sky130_fd_sc_hd__clkdlybuf4s50_1 1.05 sky130_fd_sc_hd__clkdlybuf4s25_1 0.70
    sky130_fd_sc_hd__clkdlybuf4s18_1 0.58 sky130_fd_sc_hd__clkbuf_2 0.38 sky130_fd_sc_hd__clkbuf_1 0.25}
  set cells {}
  while {[set cell [delay_cell $deficit]] ne ""} {
    lappend cells $cell
    set deficit [expr {$deficit - $delay($cell)}]
  }
  return $cells
}

# one round: the highest cell or sink group that is early by more than the tolerance gets a chain of
# delay cells that makes up most of its deficit
proc place_delays {net target tolerance} {
  global tree_latest tree_children tree_sinks balance_count
  set added 0
  foreach iterm $tree_children([$net getName]) {
    set deficit [expr {$target - $tree_latest([iterm_name $iterm])}]
    if {$deficit > $tolerance} {
      # a chain overshoots when its cells drive more than the estimate assumes, and an overshoot
      # cannot be taken back, so each round makes up four fifths of the deficit
      set cells [delay_chain [expr {0.8 * $deficit}]]
      if {[llength $cells]} {
        set location [lmap value [[$iterm getInst] getLocation] {ord::dbu_to_microns $value}]
        foreach cell $cells {
          insert_buffer -buffer_cell $cell -load_pins [get_pins [iterm_pattern $iterm]] -location $location \
            -buffer_name clock_delay_[incr balance_count] -net_name clock_delay_net
        }
        incr added [llength $cells]
        continue
      }
    }
    set inst [$iterm getInst]
    foreach out [$inst getITerms] {
      if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
        incr added [place_delays [$out getNet] $target $tolerance]
      }
    }
  }

  # sinks hung on a net that also drives tree cells get a buffer of their own
  set sinks $tree_sinks([$net getName])
  if {[llength $sinks] && [llength $tree_children([$net getName])]} {
    global sink_latency
    set latest [tcl::mathfunc::max {*}[lmap iterm $sinks {set sink_latency([iterm_name $iterm])}]]
    if {$target - $latest > $tolerance} {
      # sinks up to 1.5 mm apart (memories hung on a high net) took 3.2 ns edges from a clkbuf_4 at the first
      # of them, so the buffer stands at their centre and is a clkbuf_16 beyond 200 um of spread
      lassign [sink_spread $sinks] location spread
      set cell [expr {$spread > 200.0 ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkbuf_8"}]
      # get_pins on a list of patterns quotes their escaped brackets again and finds nothing, so each is looked up alone
      insert_buffer -buffer_cell $cell -load_pins [lmap iterm $sinks {get_pins [iterm_pattern $iterm]}] \
        -location $location -buffer_name clock_delay_[incr balance_count] -net_name clock_delay_net
      incr added
    }
  }
  return $added
}

# centre and spread (width plus height, um) of a group of pins
proc sink_spread {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set centre [list [ord::dbu_to_microns [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]] \
    [ord::dbu_to_microns [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]]]
  return [list $centre [ord::dbu_to_microns $spread]]
}

proc is_clock_cell {inst} {
  return [regexp {__(clkbuf|clkinv|sdlclkp|dlclkp|clkdlybuf4s\d+)_} [[$inst getMaster] getName]]
}

# tree levels
# the builder left its three upper levels of clkbuf_16 within 300 um of the clock pin at the south centre,
# so each level-3 buffer drove its branch over up to 1.6 mm of wire (2 ns edges at the slow corner). the
# lowest tree buffers, those that drive no other tree buffer, move to the centre of their loads, and the
# levels above them stay by the pin: moving every level there put 1.3 ns more insertion on the tree
proc settle_tree {block} {
  set levels {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(\d+)_} [$inst getName] -> level]} { dict lappend levels $level $inst }
  }
  set moved 0
  foreach level [lsort -integer -decreasing [dict keys $levels]] {
    foreach inst [dict get $levels $level] {
      set loads {}
      set dummies {}
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        if {[string match clkload* [[$iterm getInst] getName]]} { lappend dummies [$iterm getInst] } else { lappend loads $iterm }
      }
      if {![llength $loads]} continue
      if {[llength [lmap iterm $loads {expr {[regexp {^clkbuf_\d+_} [[$iterm getInst] getName]] ? 1 : [continue]}}]]} continue
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $loads]}]
      set y [expr {$sum_y / [llength $loads]}]
      foreach cell [concat $inst $dummies] { $cell setLocation $x $y }
      incr moved
    }
  }
  puts "stage cts: $moved lowest tree buffers moved to the centre of their loads"
}

# leaves
# the builder leaves some leaf buffers up to 620 um from their registers, and some leaf nets of the gated
# branches with registers up to 640 um apart; their clock pins then see up to 200 ps at the typical corner
# against 150. a leaf buffer far from its registers moves to their centre, and the registers of a
# widely spread leaf are split by 150 um squares, each square's group behind a clkbuf_8 at its centre.
# memory clock pins that share a leaf with registers get a clkbuf_8 of their own: they are balanced to
# lead the registers, and a shared leaf held eight lane 1 registers 0.85 ns before the latest (run r14)
proc settle_leaves {block limit reach} {
  set square [ord::microns_to_dbu 150.0]
  set count 0
  set split 0
  set moved 0
  set parted 0
  foreach net [$block getNets] {
    set driver ""
    set sinks {}
    set dummies {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] in {CLK clk0 clk1} && ![is_clock_cell [$iterm getInst]]} {
        lappend sinks $iterm
      } elseif {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
      } else {
        incr others
      }
    }
    if {$driver eq "" || ![is_clock_cell $driver] || ![llength $sinks]} continue
    set memories [lmap iterm $sinks {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
    if {[llength $memories] && [llength $memories] < [llength $sinks]} {
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [lmap iterm $memories {get_pins [iterm_pattern $iterm]}] \
        -location [lindex [sink_spread $memories] 0] -buffer_name clock_memory_[incr count] -net_name clock_memory_net
      incr parted
      set sinks [lmap iterm $sinks {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}}]
    }
    lassign [sink_spread $sinks] centre spread
    if {$spread > $limit && [llength $sinks] > 1} {
      set groups {}
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        dict lappend groups "[expr {$x / $square}] [expr {$y / $square}]" $iterm
      }
      dict for {key group} $groups {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [lmap iterm $group {get_pins [iterm_pattern $iterm]}] \
          -location [lindex [sink_spread $group] 0] -buffer_name clock_split_[incr count] -net_name clock_split_net
      }
      incr split
      continue
    }
    if {$others || [regexp {__(sdlclkp|dlclkp)_} [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    lassign [lmap value $centre {ord::microns_to_dbu $value}] target_x target_y
    if {abs($target_x - $x) + abs($target_y - $y) > [ord::microns_to_dbu $reach]} {
      # the builder's dummy loads go along, or their wire stays behind
      foreach inst [concat $driver $dummies] { $inst setLocation $target_x $target_y }
      incr moved
    }
  }
  puts "stage cts: $moved leaf buffers moved to their registers, $split spread leaf nets split and $parted memory groups parted by $count clkbuf_8"
}

# delay cells to the centre of their loads, the last of a chain first
proc settle_delay_cells {block} {
  set reach [ord::microns_to_dbu 20.0]
  set moved 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set count 0
    foreach inst [$block getInsts] {
      if {![string match *clock_delay_* [$inst getName]]} continue
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
      if {![llength $loads]} continue
      if {[llength [lmap iterm $loads {expr {[regexp {^clkbuf_\d+_} [[$iterm getInst] getName]] ? 1 : [continue]}}]]} continue
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        incr sum_x $x
        incr sum_y $y
      }
      lassign [$inst getLocation] x y
      set target_x [expr {$sum_x / [llength $loads]}]
      set target_y [expr {$sum_y / [llength $loads]}]
      if {abs($target_x - $x) + abs($target_y - $y) < $reach} continue
      $inst setLocation $target_x $target_y
      incr count
    }
    incr moved $count
    if {!$count} break
  }
  return $moved
}

proc balance_clocks {block tolerance rounds} {
  global sink_latency balance_count
  set balance_count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set latencies [sink_latencies]
    # a memory clock pin counts as late by the lead it should keep
    if {[info exists ::memory_clock_lead]} {
      dict for {name value} $latencies {
        if {[string match *u_sram/clk* $name]} {
          dict set latencies $name [list [lindex $value 0] [expr {[lindex $value 1] + $::memory_clock_lead}]]
        }
      }
    }
    array unset sink_latency
    dict for {name value} $latencies {
      set sink_latency($name) [lindex $value 1]
    }
    set added 0
    foreach clock {core_clk fab_clk} {
      set values {}
      dict for {name value} $latencies {
        if {[lindex $value 0] eq $clock} {
          lappend values [lindex $value 1]
        }
      }
      set target [tcl::mathfunc::max {*}$values]
      set earliest [tcl::mathfunc::min {*}$values]
      set net [[$block findBTerm $clock] getNet]
      subtree_latest $net $latencies
      set count [place_delays $net $target $tolerance]
      puts [format "stage balance: round %d %s latency %.3f to %.3f ns, %d delay cells added" \
        $round $clock $earliest $target $count]
      incr added $count
    }
    if {$added == 0} break
    puts "stage balance: round $round [settle_delay_cells $block] delay cells moved to their loads"

    # a chain's new cells stack on one spot and are estimated without wire between them until legalized,
    # so each round is legalized ahead of the next estimate. legalized only after the last round, lane 3's
    # gated branch came out 0.17 ns later than the balance had seen (run r40)
    legalize
  }
  return $balance_count
}
