# core_clk trunk (plan, "Clock structure")
# each clkbuf_16 level costs 0.35 to 0.6 ns at the slow corner whatever its wire, so the trunk has as few
# levels as the loads allow. a clkbuf_16 at the pin drives four at the band's centre over the centre
# channel, and each of those drives the clock gates of its quarter of the band and two taps along the
# band's middle for the free registers and the memories. the south stem gets the same from a fifth buffer

proc trunk_buffer {name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

proc trunk_drive {driver inst} {
  [$inst findITerm A] connect [[$driver findITerm X] getNet]
}

set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]

# band between the macro rows
set band_low 0
set band_high 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set band_low [expr {max($band_low, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set band_high [expr {min($band_high, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set band_y [expr {($band_low + $band_high) / 2.0}]
set pin_x [ord::dbu_to_microns [[[$block findBTerm core_clk] getBBox] xCenter]]

# trunk
set root [trunk_buffer clock_trunk_root $pin_x [expr {$core_y0 + 5.0}]]
set eighth [expr {$core_width / 8.0}]
set quarters {}
set taps {}
foreach quarter {0 1 2 3} {
  set quarter_buffer [trunk_buffer clock_trunk_quarter$quarter $pin_x $band_y]
  trunk_drive $root $quarter_buffer
  lappend quarters $quarter_buffer
  foreach side {0 1} {
    set tap [expr {2 * $quarter + $side}]
    set tap_buffer [trunk_buffer clock_trunk_tap$tap [expr {$core_x0 + ($tap + 0.5) * $eighth}] $band_y]
    trunk_drive $quarter_buffer $tap_buffer
    lappend taps $tap_buffer
  }
}

# south stem (error port, crossings, update requests)
set stem_low [expr {$pin_x - 500.0}]
set stem_high [expr {$pin_x + 500.0}]
set stem [trunk_buffer clock_trunk_stem $pin_x [expr {$band_low / 2.0}]]
trunk_drive $root $stem
set stem_tap [trunk_buffer clock_trunk_stem_tap $pin_x [expr {$band_low / 2.0}]]
trunk_drive $stem $stem_tap

# sinks to the trunk
# a gate hangs on the trunk itself, one level above the registers' taps, since its own tree adds three or
# four levels below it. a memory goes to the tap of its column, since its write clock on the far edge is
# reached through the channel
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clock_trunk_* [$inst getName]]} continue
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [$inst getLocation] x y }
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set gate [regexp {__(sdlclkp|dlclkp)_} [[$inst getMaster] getName]]
  set slot [expr {min(7, max(0, int(($x - $core_x0) / $eighth)))}]
  if {![[$inst getMaster] isBlock] && $y < $band_low && $x > $stem_low && $x < $stem_high} {
    set target [expr {$gate ? $stem : $stem_tap}]
  } elseif {$gate} {
    set target [lindex $quarters [expr {$slot / 2}]]
  } else {
    set target [lindex $taps $slot]
  }
  $iterm disconnect
  $iterm connect [[$target findITerm X] getNet]
  incr moved
}
[$root findITerm A] connect $clock_net
puts "stage cts: core_clk trunk of [expr {[llength $taps] + 7}] clkbuf_16, $moved sinks moved to it"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize

# nets that the builder grows: the stem's tap, every clock gate's output and fab_clk
set tree_nets [list [[[$block findBTerm fab_clk] getNet] getName] [[[$stem_tap findITerm X] getNet] getName]]
foreach inst [$block getInsts] {
  if {[regexp {__(sdlclkp|dlclkp)_} [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
