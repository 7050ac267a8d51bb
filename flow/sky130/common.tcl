proc legalize {} {
  clear_channels
  detailed_placement
  global_connect
}

# cells out of the inner channels before each legalization
# the soft blockages that keep the global placer out of the channels don't bind repair or the legalizer, and
# the buffers that split long nets settled in the centre channel (170 cells) and overflowed global routing
# there; each such cell goes to the nearer end of its channel, and the 20 um mouths stay open for buffers
# the end is the one nearer the drivers of the cell's inputs and the loads of its outputs: sent to the nearer
# end of its own position,
# a clkbuf_1 delay cell that the legalizer had put into a channel above the south stem drove its tree buffer
# over 443 um with a 1.96 ns edge (run r23's tree stage)
# memory pin buffers stay beside their pins: moved to a channel's end, 109 of them stood over 50 um from their
# pins in run r19, and the next ECO round buffered those pins again
proc clear_channels {} {
  set block [ord::get_db_block]
  set mouth [ord::microns_to_dbu 20.0]
  set moved 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    set low [expr {[$box yMin] + $mouth}]
    set high [expr {[$box yMax] - $mouth}]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [regexp {(^|/)(macro_pin|touchup_macro)_} [$inst getName]]} continue
      set cell [$inst getBBox]
      if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax] || [$cell yMax] <= $low || [$cell yMin] >= $high} continue
      set y [$cell yMin]
      set pins 0
      set sum 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} continue
          lassign [[$other getInst] getLocation] x other_y
          incr sum $other_y
          incr pins
        }
      }
      if {$pins} { set y [expr {$sum / $pins}] }
      if {$y - $low < $high - $y} {
        $inst setLocation [$cell xMin] [expr {$low - [$cell getDY]}]
      } else {
        $inst setLocation [$cell xMin] $high
      }
      incr moved
    }
  }
  return $moved
}

proc report_slack {stage} {
  puts [format "stage %s: setup wns %.3f ns tns %.1f ns, hold wns %.3f ns" $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# routing layers and their adjustments, the same in every routing stage
# met1 is mostly taken by the cell rails and pins, and met2 by pin access; with 0.45 and 0.35 there, global
# routing of the rebuilt layout did not converge in 160 extra iterations, with 0.35 and 0.25 it did in 53
# clock nets may use met2 as well as met3 and met4: with met3 and met4 alone, the trunk's root net could
# cross the south memory row only on met4, and where the centre channel's met4 was full of signal nets
# (42 at y = 580 um in run r30) global routing sent it round by the channel at x = 710 um, 0.8 ns later
proc routing_layers {} {
  set_routing_layers -signal met1-met4 -clock met2-met4
  set_global_routing_layer_adjustment met1 0.35
  set_global_routing_layer_adjustment met2 0.25
  set_global_routing_layer_adjustment met3 0.1
  set_global_routing_layer_adjustment met4 0.1
}

# long nets (plan, "Long nets and antennas"): at the slow corner a buf_4 drives about 0.11 pF to a 0.5 ns
# transition, a third of the 1.5 ns limit, and 0.11 pF is about 500 um of met2 or met3 with its pins;
# every longer net is split, and slew and capacitance are repaired with 20% left for the coupling and
# the diodes that routing adds
set ::max_wire_um 500
proc repair_long_nets {} {
  repair_design -max_wire_length $::max_wire_um -slew_margin 20 -cap_margin 20
}

# hold margin of the ECO on the sign-off's extraction (plan, "Hold")
set ::eco_hold_margin 0.03

source [file join [file dirname [info script]] margins.tcl]

# the margins on the session's view: transition on every net, capacitance through the margin library
proc margin_limits {} {
  if {![info exists ::env(VPC_MARGIN_LIB)]} { error "the margin library is not set (VPC_MARGIN_LIB)" }
  set_max_transition $::margin_slew_ns [current_design]
}

# a driver of size 0 on a net of more than 50 um is made size 1 or 2, since a metal change can't resize it
proc upsize_weak_drivers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set far [ord::microns_to_dbu 50.0]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(sky130_fd_sc_hd__.*)_0$} [$master getName] -> family]} continue
    if {[$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      set box [$net getTermBBox]
      if {[$box dx] + [$box dy] < $far} continue
      foreach size {1 2} {
        set stronger [$db findMaster ${family}_$size]
        if {$stronger ne "NULL"} break
      }
      if {$stronger eq "NULL"} continue
      $inst swapMaster $stronger
      incr count
    }
  }
  puts "stage margins: $count drivers of size 0 on nets over 50 um upsized"
  return $count
}
