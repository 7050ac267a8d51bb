# trial, not part of the flow: revision 0x02's tone counter moved as one cluster after global placement, judged
# at global route (run r38's trial); 3_1_global.tcl now does the same move for every variant but base
# openroad -exit flow/trials/tone_counter_trial.tcl with VPC_STAGES (a scratch folder holding 3_1_in.odb, a
# copy of a 3_1_global.odb), TARGET_X and TARGET_Y in um; it writes VPC_STAGES/3_1_global.odb, and the flow's
# stages 3_2_stitch to 5_1_groute then run on that folder with the flow's environment
read_db $::env(VPC_STAGES)/3_1_in.odb
set block [ord::get_db_block]

# tone counter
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
set cells [dict create]
foreach inst $counter { dict set cells [$inst getName] $inst }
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
    if {[dict exists $cells [$inst getName]] || [regexp {__(sdf|df|dl|conb)} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $centre_x) > $near || abs($y - $centre_y) > $near} continue
    dict set cells [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
    }
  }
}
set shift_x [expr {[ord::microns_to_dbu $::env(TARGET_X)] - $centre_x}]
set shift_y [expr {[ord::microns_to_dbu $::env(TARGET_Y)] - $centre_y}]
dict for {name inst} $cells {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
}
puts "stage global: tone counter, [dict size $cells] cells moved by [ord::dbu_to_microns $shift_x], [ord::dbu_to_microns $shift_y] um"
write_db $::env(VPC_STAGES)/3_1_global.odb
