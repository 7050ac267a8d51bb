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
# density below zero with eight macros, so the placement runs free and each lane cell that lands outside
# its column is then moved up to 100 um inside the nearer edge; the columns become fences for legalization.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0" && [regexp {^u_lane([0-3])/} [$inst getName] -> lane]} {
    set box [$inst getBBox]
    set left($lane) [$box xMin]
    set right($lane) [$box xMax]
  }
}
set core [$block getCoreArea]
expr {srand(1)}
foreach lane {0 1 2 3} {
  set low [expr {$lane == 0 ? [$core xMin] : ($right([expr {$lane - 1}]) + $left($lane)) / 2}]
  set high [expr {$lane == 3 ? [$core xMax] : ($right($lane) + $left([expr {$lane + 1}])) / 2}]
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $low [$core yMin] $high [$core yMax]
  set group [odb::dbGroup_create $region lane$lane]
  set members 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match u_lane$lane/* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    $group addInst $inst
    incr members
    lassign [$inst getLocation] x y
    set inward [expr {int(rand() * 100000)}]
    if {$x < $low} {
      $inst setLocation [expr {$low + $inward}] $y
      incr moved
    } elseif {$x + [[$inst getMaster] getWidth] > $high} {
      $inst setLocation [expr {$high - [[$inst getMaster] getWidth] - $inward}] $y
      incr moved
    }
  }
  puts "stage global: lane $lane column [ord::dbu_to_microns $low] to [ord::dbu_to_microns $high] um, $members cells, $moved moved into it"
}

estimate_parasitics -placement
puts "stage global: worst slack [format %.3f [sta::worst_slack -max]] ns, tns [format %.1f [sta::total_negative_slack -max]] ns before repair"

write_db $stages/3_1_global.odb
