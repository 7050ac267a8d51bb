source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] common.tcl]
read_db $stages/5_3_eco.odb
source $platform/sky130hd/setRC.tcl
set_thread_count 12
set block [ord::get_db_block]

routing_layers

# delay cells to their loads
# the balancing step gives early sinks beside tree cells a clkbuf_4 of their own, placed at the first sink;
# where the tree builder had hung memories from a high net, one such buffer drove clock pins up to 1.5 mm
# apart, with transitions of up to 3.2 ns at the slow corner. a buffer whose loads spread over more than
# 200 um becomes a clkbuf_16, and every delay cell moves to the centre of its loads, the last of a chain first
global_route -start_incremental
set reach [ord::microns_to_dbu 20.0]
set spread [ord::microns_to_dbu 200.0]
set strong [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set moved {}
foreach inst [$block getInsts] {
  if {![string match *clock_delay_* [$inst getName]] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_4"} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} continue
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $spread} {
    $inst swapMaster $strong
    dict set moved [$inst getName] $inst
  }
}
puts "stage finish: [dict size $moved] widely spread sink buffers made clkbuf_16"
for {set pass 1} {$pass <= 6} {incr pass} {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match *clock_delay_* [$inst getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    if {!$loads} continue
    lassign [$inst getLocation] x y
    set target_x [expr {$sum_x / $loads}]
    set target_y [expr {$sum_y / $loads}]
    if {abs($target_x - $x) + abs($target_y - $y) < $reach} continue
    $inst setLocation $target_x $target_y
    dict set moved [$inst getName] $inst
    incr count
  }
  if {!$count} break
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked { $inst setPlacementStatus PLACED }
set touched {}
dict for {name inst} $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "stage finish: [dict size $moved] delay cells moved to their loads, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $stages/reports/congestion_finish.rpt
if {[dict size $moved]} {
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $stages/reports/route_drc_finish.rpt
}

# antennas left by detailed routing get diodes and a second routing pass
# only the new diodes move while they are legalized: cells that the legalizer moved here kept their old
# wires, and detailed routing then stopped on their broken nets (DRT-0206)
if {[check_antennas -report_file $stages/reports/antenna_before.rpt] > 0} {
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed $inst }
  }
  repair_antennas -iterations 5
  foreach inst $placed { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $placed { $inst setPlacementStatus PLACED }
  global_connect
  detailed_route -droute_end_iter 64 -verbose 1 \
    -output_drc $stages/reports/route_drc_antenna.rpt
}
set antennas [check_antennas -report_file $stages/reports/antenna.rpt]
puts "stage finish: $antennas nets break the antenna rule"

# filler cells in every gap, with their rails on the supplies
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_db $stages/final.odb
write_def $stages/final.def
write_verilog $stages/final.v
