source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] common.tcl]
read_db $stages/5_2_route.odb
source $platform/sky130hd/setRC.tcl
set_dont_use {*probe_p_8 *probec_p_8 *lpflow_*}
set block [ord::get_db_block]

# the sign-off's own extraction of the routed database, slow and fast corners
read_spef -corner slow $::env(VPC_SPEF_DIR)/ss_100C_1v60.spef
read_spef -corner fast $::env(VPC_SPEF_DIR)/ff_n40C_1v95.spef
set ::clock_tree_built 1
read_sdc $::env(VPC_SDC)
report_slack eco
report_check_types -max_slew -max_capacitance -violators -digits 3 > $stages/reports/eco_electrical_before.rpt
report_checks -path_delay min -group_path_count 20 -format end > $stages/reports/eco_hold_before.rpt

# every cell's master and place before the edits
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# edits, slew and capacitance first, then setup and hold at both corners
routing_layers
global_route -start_incremental
repair_design
report_slack eco
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::eco_hold_margin
report_slack eco

# only new and resized cells move while they are legalized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[lindex $before($name) 2] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
check_placement

# the nets of new, resized or moved cells lose their wires, and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
      [lindex $before($name) 1] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "stage eco: [llength $changed] new or resized cells, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $stages/reports/congestion_eco.rpt

set_thread_count 12
detailed_route -output_drc $stages/reports/route_drc_eco.rpt -droute_end_iter 64 -verbose 1 -save_guide_updates
write_db $stages/5_3_eco.odb
