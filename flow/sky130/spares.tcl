# spare cells (plan, "Spare cells")
# a group stands at the logic of each 200 um square that holds at least 100 logic cells, on the logic cell
# nearest their centre outside the keepouts, so no group lands in a channel, a halo or a strip without
# logic. further groups go where logic cells outside the keepouts are left farther than 200 um from every
# group, which is the reach of the weakest
# spare (a21oi_2, 278 um at the slow corner with the margins) less a quarter for detours, minus room for
# the group's own spread
set spare_pitch_um 200.0
set spare_cover_um 200.0
set spare_least_cells 100
set spare_kinds {
  inv_2 inv_a inv_2 inv_b buf_2 buf_a buf_4 buf_b nand2_2 nand2_a nand2_2 nand2_b nor2_2 nor2_a
  nor2_2 nor2_b a21oi_2 a21oi_a o21ai_2 o21ai_a mux2_2 mux2_a xor2_2 xor2_a dfrtp_1 dfrtp_a
  sdfrtp_1 sdfrtp_a
}

proc spare_unit {name} {
  if {[regexp {^(u_[a-z_]+?[0-9]*)[./]} $name -> unit]} { return $unit }
  return top
}

# logic cells: gates and registers of the function, without buffers, taps, ties, clock gates and repair cells
proc spare_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  if {[regexp {__(tapvpwrvgnd|conb|sdlclkp|fill|decap|diode|buf|clkbuf|dlygate|dlymetal)} [$master getName]]} { return 0 }
  if {[regexp {^(macro_pin_|spare_|clock_|touchup_)} [$inst getName]]} { return 0 }
  # an inverter is logic whatever its flavour: synthesis and repair map data inverters to clkinv too (48 at
  # placement and 273 in the final database of run r31, none on a clock net), and run r31's repairs made one
  # of them, _1355_ in the south strip, an inv_8 that the final report then counted beyond four kinds' reach.
  # a cell that drives a clock net is no target
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

# channels, edge strips and memory halos
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set halo [ord::microns_to_dbu 12.0]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

proc spare_in_keepout {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# the cell of a list nearest the list's centre and outside the keepouts, with the unit that holds most of it
proc spare_anchor {cells keepouts} {
  set sum_x 0
  set sum_y 0
  set units {}
  foreach cell $cells {
    lassign $cell x y unit
    incr sum_x $x
    incr sum_y $y
    if {$unit ne "top"} { dict incr units $unit }
  }
  set centre_x [expr {$sum_x / [llength $cells]}]
  set centre_y [expr {$sum_y / [llength $cells]}]
  set best ""
  foreach cell $cells {
    lassign $cell x y
    if {[spare_in_keepout $x $y $keepouts]} continue
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
  }
  if {$best eq ""} { return "" }
  set region top
  if {[dict size $units]} { set region [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0] }
  return [list [lindex $best 1] [lindex $best 2] $region]
}

proc insert_spares {} {
  global spare_pitch_um spare_cover_um spare_least_cells spare_kinds
  set pitch [ord::microns_to_dbu $spare_pitch_um]
  set cover [ord::microns_to_dbu $spare_cover_um]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set clock_net [[$block findBTerm core_clk] getNet]
  set keepouts [spare_keepouts]

  # logic cells by square
  set cells {}
  set squares {}
  foreach inst [$block getInsts] {
    if {![spare_logic_cell $inst]} continue
    set box [$inst getBBox]
    set cell [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [spare_unit [$inst getName]]]
    lappend cells $cell
    dict lappend squares [expr {([lindex $cell 0] - [$core xMin]) / $pitch}],[expr {([lindex $cell 1] - [$core yMin]) / $pitch}] $cell
  }

  # anchors of the dense squares
  set anchors {}
  foreach key [lsort [dict keys $squares]] {
    if {[llength [dict get $squares $key]] < $spare_least_cells} continue
    set anchor [spare_anchor [dict get $squares $key] $keepouts]
    if {$anchor ne ""} { lappend anchors $anchor }
  }
  set dense [llength $anchors]

  # then the logic left out of cover, the square with most of it first
  # logic that global placement left in a channel, an edge strip or a memory halo is no target of its own:
  # in run r28 such cells, about 220 um from the band and from the south stem, drew two groups (32 cells)
  # into the channel between lane 1's and lane 2's lower memories, which carries the core_clk trunk from
  # the south stem to the band. the own report still measures every logic cell of the final database
  # against each kind's reach
  set far {}
  foreach cell $cells {
    if {![spare_in_keepout [lindex $cell 0] [lindex $cell 1] $keepouts]} { lappend far $cell }
  }
  set new $anchors
  while {1} {
    set left {}
    foreach cell $far {
      lassign $cell x y
      set covered 0
      foreach anchor $new {
        if {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1]) <= $cover} { set covered 1; break }
      }
      if {!$covered} { lappend left $cell }
    }
    set far $left
    if {![llength $far]} break
    set by_square {}
    foreach cell $far {
      dict lappend by_square [expr {([lindex $cell 0] - [$core xMin]) / $pitch}],[expr {([lindex $cell 1] - [$core yMin]) / $pitch}] $cell
    }
    set most [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $by_square] 1]
    set anchor [spare_anchor $most $keepouts]
    if {$anchor eq ""} { error "spare cells: no anchor outside the keepouts for [llength $most] logic cells" }
    lappend anchors $anchor
    set new [list $anchor]
  }

  # a group: its spares and two ties, one for the gates and one for the flops
  set conb [$db findMaster sky130_fd_sc_hd__conb_1]
  set groups 0
  set spares 0
  foreach anchor $anchors {
    lassign $anchor anchor_x anchor_y region
    set group [format "spare_g%03d" [incr groups]]
    set ::spare_region($group) $region
    foreach side {gate flop} {
      set tie($side) [odb::dbInst_create $block $conb ${group}_tie_$side]
      set low($side) [odb::dbNet_create $block ${group}_${side}_low]
      [$tie($side) findITerm LO] connect $low($side)
      $tie($side) setLocation $anchor_x $anchor_y
      $tie($side) setPlacementStatus PLACED
    }
    foreach {cell kind} $spare_kinds {
      set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$cell] ${group}_$kind]
      set side [expr {[string match *df* $cell] ? "flop" : "gate"}]
      foreach iterm [$inst getITerms] {
        set pin [$iterm getMTerm]
        if {[$pin getIoType] ne "INPUT" || [$pin getSigType] in {POWER GROUND}} continue
        if {[$pin getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low($side)
        }
      }
      $inst setLocation $anchor_x $anchor_y
      $inst setPlacementStatus PLACED
      incr spares
    }
  }
  puts "stage detailed: $spares spare cells in $groups groups ($dense at dense squares), with [expr {2 * $groups}] ties"
}

# spares that the legalizer put into a keepout go just outside it, at the nearest edge that lies in no other
# keepout, and are legalized again with the soft blockages made hard for the while, so that the legalizer
# cannot put them back. in runs r30 and r31 two spare inverters stood in the soft blockages at the lower
# mouths of the channels at x = 740 and 2,230 um, since the legalizer does not read soft blockages; moved
# out with the blockages left soft, one went back three times
proc spares_out_of_keepouts {} {
  set block [ord::get_db_block]
  set keepouts [spare_keepouts]
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set step [ord::microns_to_dbu 3.0]
  set core [$block getCoreArea]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
      if {![regexp {^spare_g[0-9]+_} [$inst getName]]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best ""
      foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        foreach {nx ny} [list [expr {$x0 - $step}] $y [expr {$x1 + $step}] $y $x [expr {$y0 - $step}] $x [expr {$y1 + $step}]] {
          if {[spare_in_keepout $nx $ny $keepouts]} continue
          if {$nx < [$core xMin] + $step || $nx > [$core xMax] - $step || $ny < [$core yMin] + $step || $ny > [$core yMax] - $step} continue
          set distance [expr {abs($nx - $x) + abs($ny - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $nx $ny] }
        }
      }
      if {$best eq ""} continue
      lassign $best distance nx ny
      $inst setLocation [expr {$nx - [$box getDX] / 2}] [expr {$ny - [$box getDY] / 2}]
      incr moved
    }
    if {!$moved} break
    puts "stage detailed: $moved spare cells moved out of the keepouts (pass $pass)"
    detailed_placement
  }
  foreach blockage $hard { odb::dbBlockage_destroy $blockage }
  foreach inst [$block getInsts] {
    if {![regexp {^spare_g[0-9]+_} [$inst getName]]} continue
    set box [$inst getBBox]
    if {[spare_in_keepout [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $keepouts]} {
      error "spare cells: [$inst getName] is still in a keepout after three passes"
    }
  }
}

# spares and their ties stay where the first legalization put them, and no repair may touch them
# their supply pins are connected first, since global_connect passes over cells marked do not touch
proc fix_spares {record} {
  global_connect
  set block [ord::get_db_block]
  set channel [open $record w]
  puts $channel "name\tmaster\tx\ty\torient\tgroup\tregion"
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} continue
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts $channel [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] $group $::spare_region($group)] \t]
    if {![string match *df* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
  foreach net [$block getNets] {
    if {[regexp {^spare_g[0-9]+_(gate|flop)_low$} [$net getName]]} { $net setDoNotTouch 1 }
  }
  close $channel
}
