source [file join [file dirname [info script]] setup.tcl]

read_lef $platform/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $platform/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram.lef
read_verilog $::env(VPC_NETLIST)
link_design vpc_slice
read_sdc $::env(VPC_SDC)
check_setup

# area of the netlist as synthesized
set block [ord::get_db_block]
set cell_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
set macro_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $width * $height}]
    set macro_width $width
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
if {$macro_count != 8} {
  error "expected eight srams in the netlist, found $macro_count"
}

# outline
# fixed at RTL freeze, where (1.5 h - 20)(h - 20) = core area at 45% utilization gave 2970 x 1980 um. a later
# netlist keeps it, since the top level places the block by its outline: sized from its own area, revision
# 0x02 came out 2967 x 1978 um (run r36)
set margin 10.0
set die_width 2970.0
set die_height 1980.0

# four macro columns with two 15 um edge channels and three inner channels of at least 45 um
set least_width [expr {4 * $macro_width + 2 * 15.0 + 3 * 45.0}]
if {$die_width - 2 * $margin < $least_width} {
  error "core width [expr {$die_width - 2 * $margin}] um is below the $least_width um that the macro columns need"
}

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/sky130hd/make_tracks.tcl

set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set report [open $stages/reports/floorplan.txt w]
puts $report "cells $cell_count"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "die_um [format {%.2f %.2f} $die_width $die_height]"
puts $report "core_um [format {%.2f %.2f} $core_width $core_height]"
puts $report "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
close $report
puts "stage floorplan: [exec cat $stages/reports/floorplan.txt | tr \n { }]"

write_db $stages/2_1_floorplan.odb
