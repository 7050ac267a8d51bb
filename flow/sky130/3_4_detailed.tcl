source [file join [file dirname [info script]] setup.tcl]
read_db $stages/3_3_repair.odb
read_sdc $::env(VPC_SDC)
source $platform/sky130hd/setRC.tcl
set_dont_use {*probe_p_8 *probec_p_8 *lpflow_*}

set block [ord::get_db_block]

# shared units, port and repair buffers belong to no lane and join the column they were placed in,
# so the fences never push a cell out
proc join_columns {block} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
    set x [lindex [$inst getLocation] 0]
    foreach region [$block getRegions] {
      set box [lindex [$region getBoundaries] 0]
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

puts "stage detailed: [join_columns $block] cells joined the column they lie in"
detailed_placement
estimate_parasitics -placement
puts "stage detailed: worst slack [format %.3f [sta::worst_slack -max]] ns after the first legalization"

# legalization stretches some critical cones where the fitted lanes are dense, so timing is repaired once more
repair_design
repair_timing -setup -skip_last_gasp
global_connect
puts "stage detailed: [join_columns $block] cells joined the column they lie in"
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "stage detailed: worst slack [format %.3f [sta::worst_slack -max]] ns, tns [format %.1f [sta::total_negative_slack -max]] ns"

write_db $stages/3_4_detailed.odb
