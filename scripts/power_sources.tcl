# prints the sign-off's power sources: the west and east ends of every met5 strap
read_db $::env(PDN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      if {[$box getDX] < [$box getDY]} continue
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set west [ord::dbu_to_microns [expr {[$box xMin] + 800}]]
      set east [ord::dbu_to_microns [expr {[$box xMax] - 800}]]
      lappend points "\[\"met5\", $west, $y\]" "\[\"met5\", $east, $y\]"
    }
  }
  if {![llength $points]} {
    error "no met5 strap found on $name"
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
