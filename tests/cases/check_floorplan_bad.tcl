# a placed design with four faults that scripts/check_floorplan.tcl must report:
# a south-row macro turned R180, sym_in_valid on the north edge, chain 0 cut after its first flop, and the
# soft blockage over the south row's channel east of lane 0 cut down to the bottom 5 um of the row
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_lane([01])/u_ram_even\M} [$inst getName] -> lane]} {
    set even($lane) [$inst getBBox]
  }
}
set row_bottom [$even(0) yMin]
set short_blockage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box xMin] >= [$even(0) xMax] && [$box xMax] <= [$even(1) xMin] &&
      [$box yMin] <= $row_bottom && [$box yMax] > $row_bottom} {
    lassign [list [$box xMin] [$box yMin] [$box xMax]] x1 y1 x2
    odb::dbBlockage_destroy $blockage
    set short [odb::dbBlockage_create $block $x1 $y1 $x2 [expr {$row_bottom + 5000}]]
    $short setSoft
    set short_blockage 1
    break
  }
}
if {!$short_blockage} {
  error "no soft blockage over the south row's channel east of lane 0"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    set macro $inst
    break
  }
}
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient R180
lassign [$macro getLocation] origin_x origin_y
set turned [$macro getBBox]
$macro setLocation [expr {$origin_x + $x - [$turned xMin]}] [expr {$origin_y + $y - [$turned yMin]}]
$macro setPlacementStatus FIRM

set die [$block getDieArea]
place_pin -pin_name sym_in_valid -layer met2 -force_to_die_boundary \
  -location [list [ord::dbu_to_microns [$die xCenter]] [ord::dbu_to_microns [$die yMax]]]

set first [lindex [lmap iterm [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
while {[$first findITerm SCD] eq "NULL"} {
  set net [[lindex [lmap iterm [$first getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  set first [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
}
set next [lindex [lmap iterm [[[$first findITerm Q] getNet] getITerms] {expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}}] 0]
$next disconnect

write_db $::env(BAD_DB)
