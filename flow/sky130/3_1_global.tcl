source [file join [file dirname [info script]] setup.tcl]
read_db $stages/2_6_pdn.odb
read_sdc $::env(VPC_SDC)
source $platform/sky130hd/setRC.tcl
set_dont_use {*probe_p_8 *probec_p_8 *lpflow_*}

set block [ord::get_db_block]

# port buffers, so the long nets from the pins are driven from the edge
buffer_ports

global_placement -density 0.6 -pad_left 1 -pad_right 1

# tone counter
# the placer draws u_egress.cnt_tones and its incrementer into the south stem, beside the counter snapshot
# that reads its 32 outputs, so its enable from sym_out_ready crosses 1.9 mm before ten levels of carry logic
# (run r36: setup 0.175 ns against the 0.6 ns margin). the counter and the cells of its input cone within
# 300 um of it move as one cluster into the empty south strip below the east port, 0.6 mm from the port,
# while its outputs keep more than 11 ns to the snapshot; detailed placement legalizes them
# release 1.2 (FLOW_VARIANT base) keeps the placement that it was released with
if {$::env(VPC_VARIANT) ne "base"} {
  set counter {}
  foreach inst [$block getInsts] {
    if {[string match {u_egress.cnt_tones*} [$inst getName]]} { lappend counter $inst }
  }
  set sum_x 0
  set sum_y 0
  foreach inst $counter {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $counter]}]
  set centre_y [expr {$sum_y / [llength $counter]}]
  set near [ord::microns_to_dbu 300.0]
  set cluster [dict create]
  foreach inst $counter { dict set cluster [$inst getName] $inst }
  set nets {}
  foreach inst $counter { lappend nets [[$inst findITerm D] getNet] }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $cluster [$inst getName]] || [regexp {__(sdf|df|dl|conb)} [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      if {abs($x - $centre_x) > $near || abs($y - $centre_y) > $near} continue
      dict set cluster [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }
  set shift_x [expr {[ord::microns_to_dbu 2870.0] - $centre_x}]
  set shift_y [expr {[ord::microns_to_dbu 250.0] - $centre_y}]
  dict for {name inst} $cluster {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
  }
  puts "stage global: tone counter, [dict size $cluster] cells moved by [ord::dbu_to_microns $shift_x], [ord::dbu_to_microns $shift_y] um"
}

global_connect
estimate_parasitics -placement
puts "stage global: worst slack [format %.3f [sta::worst_slack -max]] ns, tns [format %.1f [sta::total_negative_slack -max]] ns before repair"

write_db $stages/3_1_global.odb
