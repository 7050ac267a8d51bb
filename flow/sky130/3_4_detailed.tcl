source [file join [file dirname [info script]] setup.tcl]
read_db $stages/3_3_repair.odb
read_sdc $::env(VPC_SDC)
source $platform/sky130hd/setRC.tcl

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations} {
  error "$violations placement violations"
}

set block [ord::get_db_block]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set outside 0
  foreach inst [$region getRegionInsts] {
    set inst_box [$inst getBBox]
    if {[$inst_box xMin] < [$box xMin] || [$inst_box xMax] > [$box xMax]} { incr outside }
  }
  puts "stage detailed: [$region getName] [llength [$region getRegionInsts]] cells, $outside outside its column"
}

estimate_parasitics -placement
puts "stage detailed: worst slack [format %.3f [sta::worst_slack -max]] ns, tns [format %.1f [sta::total_negative_slack -max]] ns"

write_db $stages/3_4_detailed.odb
