source [file join [file dirname [info script]] setup.tcl]
read_db $stages/3_4_detailed.odb
read_sdc $::env(VPC_SDC)
source $platform/sky130hd/setRC.tcl
set_dont_use {*probe_p_8 *probec_p_8 *lpflow_*}

set block [ord::get_db_block]

# clock tree for both clocks
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -balance_levels
repair_clock_nets

# clock buffers join no group, so each joins the lane column it was put in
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
puts "stage cts: [join_columns $block] cells joined the column they lie in"
detailed_placement
global_connect

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(VPC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "stage cts: before repair worst setup [format %.3f [sta::worst_slack -max]] ns, tns [format %.1f [sta::total_negative_slack -max]] ns, worst hold [format %.3f [sta::worst_slack -min]] ns"
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.1
puts "stage cts: [join_columns $block] cells joined the column they lie in"
detailed_placement
global_connect
estimate_parasitics -placement
puts "stage cts: after repair worst setup [format %.3f [sta::worst_slack -max]] ns, tns [format %.1f [sta::total_negative_slack -max]] ns, worst hold [format %.3f [sta::worst_slack -min]] ns"
report_checks -path_delay max -group_path_count 3 -format end
write_db $stages/4_1_cts.odb
