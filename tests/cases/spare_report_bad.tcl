# a copy of the routed database with one spare input opened and another spare moved by ten sites
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set opened ""
set moved ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_g[0-9]+_} [$inst getName]] || [string match *conb_1 [[$inst getMaster] getName]]} continue
  if {$opened eq "" && [string match *nand2* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
    $inst setDoNotTouch 1
    set opened [$inst getName]/A
  } elseif {$moved eq "" && [string match *xor2* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 10 * 460}] $y
    $inst setPlacementStatus FIRM
    set moved [$inst getName]
  }
}
if {$opened eq "" || $moved eq ""} { error "no spare nand2 or xor2 in $::env(SPARE_DB)" }
puts "opened $opened"
puts "moved $moved"
write_db $::env(BAD_DB)
