source [file join [file dirname [info script]] setup.tcl]
read_db $stages/3_4_detailed.odb
read_sdc $::env(VPC_SDC)
source $platform/sky130hd/setRC.tcl
estimate_parasitics -placement

set reports $stages/reports
set block [ord::get_db_block]

# placed design
set cells 0
set cell_area 0.0
set macro_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq "sky130_fd_sc_hd__tapvpwrvgnd_1"} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# timing at ss_100C_1v60 with the SDC's derates
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup_paths.txt
report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end \
  > $reports/place_setup_endpoints.txt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
check_setup -verbose > $reports/place_check_setup.txt

set summary [open $reports/place_summary.txt w]
puts $summary "cells [format %d $cells] (without $taps taps)"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
foreach group {core_clk fab_clk asynchronous {path delay}} {
  set paths [find_timing_paths -path_group $group -path_delay max -corner slow]
  set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  puts $summary "setup_wns_[string map {{ } _} $group]_ns $slack"
}
# read data from the srams, which must keep 1.5 ns because their timing is typical only
set paths [find_timing_paths -path_delay max -corner slow -from [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *]]
puts $summary "setup_wns_sram_read_ns [format %.3f [get_property [lindex $paths 0] slack]]"
report_checks -corner slow -path_delay max -from [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] \
  -fields {slew cap fanout} -digits 3 > $reports/place_sram_read_path.txt
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "setup_failing_endpoints [sta::endpoint_violation_count max]"
puts $summary "hold_wns_ideal_clocks_ns [format %.3f [sta::worst_slack -min]]"
close $summary

# outlines for the layout picture: macros, blockages, pins and cells by lane, taps left out
set boxes [open $reports/placed_boxes.txt w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "sky130_fd_sc_hd__tapvpwrvgnd_1"} continue
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^u_lane([0-3])/} [$inst getName] -> lane]} {
    set kind lane$lane
  } else {
    set kind shared
  }
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $boxes "[expr {[$blockage isSoft] ? "soft" : "hard"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  puts $boxes "pin [expr {[$box xMin] - 4000}] [expr {[$box yMin] - 4000}] [expr {[$box xMax] + 4000}] [expr {[$box yMax] + 4000}]"
}
close $boxes
