source [file join [file dirname [info script]] setup.tcl]
read_db $stages/2_6_pdn.odb
read_sdc $::env(VPC_SDC)
source $platform/sky130hd/setRC.tcl
set_dont_use {*probe_p_8 *probec_p_8 *lpflow_*}

set block [ord::get_db_block]

# port buffers, so the long nets from the pins are driven from the edge
buffer_ports

global_placement -density 0.6 -pad_left 1 -pad_right 1

# lane guides
# lane j is kept in column j, from the middle of the channel on one side to the middle of the channel on the other,
# over the full core height, so its write registers can stay by the write pins in the strips.
# The global placer counts every fixed instance of the design against each region, which drives a region's
# density below zero with eight macros, so the placement runs free and each lane is then fitted into its column:
# its cells from the 1st to the 99th percentile in x are shifted, and compressed where wider, to lie inside it,
# which keeps their places relative to each other, and the few beyond are clamped to the edge.
# The columns become fences for legalization.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0" && [regexp {^u_lane([0-3])/} [$inst getName] -> lane]} {
    set box [$inst getBBox]
    set left($lane) [$box xMin]
    set right($lane) [$box xMax]
  }
}
set core [$block getCoreArea]
set margin [ord::microns_to_dbu 5.0]
foreach lane {0 1 2 3} {
  set low [expr {$lane == 0 ? [$core xMin] : ($right([expr {$lane - 1}]) + $left($lane)) / 2}]
  set high [expr {$lane == 3 ? [$core xMax] : ($right($lane) + $left([expr {$lane + 1}])) / 2}]
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $low [$core yMin] $high [$core yMax]
  set group [odb::dbGroup_create $region lane$lane]

  set cells {}
  foreach inst [$block getInsts] {
    if {[string match u_lane$lane/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      lappend cells $inst
    }
  }
  set xs [lsort -integer [lmap inst $cells {lindex [$inst getLocation] 0}]]
  set first [lindex $xs [expr {[llength $xs] / 100}]]
  set last [lindex $xs [expr {[llength $xs] * 99 / 100}]]
  set scale [expr {min(1.0, double($high - $low - 2 * $margin) / max(1, $last - $first))}]
  set start [expr {max($low + $margin, min($first, $high - $margin - int(($last - $first) * $scale)))}]
  set moved 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set fitted [expr {int($start + ($x - $first) * $scale)}]
    set fitted [expr {max($low, min($high - $width, $fitted))}]
    if {$fitted != $x} {
      $inst setLocation $fitted $y
      incr moved
    }
  }
  puts "stage global: lane $lane column [ord::dbu_to_microns $low] to [ord::dbu_to_microns $high] um, [llength $cells] cells,\
    span [format %.1f [ord::dbu_to_microns [expr {$last - $first}]]] um scaled by [format %.3f $scale], $moved moved"
}

global_connect
estimate_parasitics -placement
puts "stage global: worst slack [format %.3f [sta::worst_slack -max]] ns, tns [format %.1f [sta::total_negative_slack -max]] ns before repair"

write_db $stages/3_1_global.odb
