# a routed database with two faults that scripts/macro_pins.tcl must report:
# the driver of the memory input with the slowest transition is made the weakest cell of its kind, which keeps
# its pins and its wires, and one pin buffer in limits is moved 100 um away from its memory pin
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PLATFORM)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(MACRO_DB)
read_sdc $::env(SDC)
read_spef $::env(MACRO_SPEF)
set block [ord::get_db_block]

# memory inputs, slowest first
# every buffer at a memory edge drives 12 um of wire, so weakening just any of them leaves the pin in limits
set inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match clk* [[$iterm getMTerm] getName]]} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    lappend inputs [list $iterm [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
  }
}

foreach entry [lsort -real -decreasing -index 1 $inputs] {
  lassign $entry iterm slew
  foreach driver [[$iterm getNet] getITerms] {
    if {![$driver isOutputSignal]} continue
    set master [[$driver getInst] getMaster]
    if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} [$master getName] -> kind strength] || $strength == 1} continue
    set weak [[ord::get_db] findMaster ${kind}_1]
    if {$weak eq "NULL"} continue
    [$driver getInst] swapMaster $weak
    set pins {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
        lappend pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    puts [format "weakened %s from %s to %s at %.3f ns, the driver of %s" [[$driver getInst] getName] \
      [$master getName] [$weak getName] $slew [join $pins " "]]
    set weakened [$driver getInst]
    break
  }
  if {[info exists weakened]} break
}
if {![info exists weakened]} {
  puts "no memory input has a driver with a weaker variant"
  exit 1
}

# one pin buffer in limits, moved 100 um farther from its memory pin
# the new location is not legal, but the check reads only pin positions, and the extraction keeps the
# transitions as they were
proc is_pin_buffer {inst} {
  return [regexp {(^|/)(macro_pin|touchup_macro)_} [$inst getName]]
}
proc distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}
set die [$block getDieArea]
set step [ord::microns_to_dbu 100.0]
foreach inst [$block getInsts] {
  if {$inst eq $weakened || ![is_pin_buffer $inst]} continue
  set chained 0
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_pin_buffer [$iterm getInst]]} { set chained 1 }
  }
  set output [$inst findITerm X]
  set memories {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { lappend memories $iterm }
  }
  if {$chained || [llength $memories] != 1} continue
  set memory [lindex $memories 0]
  set before [distance $output $memory]
  if {$before > 50.0} continue
  lassign [$output getAvgXY] found x y
  lassign [$memory getAvgXY] found memory_x memory_y
  lassign [$inst getLocation] left bottom
  set left [expr {$x >= $memory_x ? $left + $step : $left - $step}]
  if {$left < [$die xMin] || $left + [[$inst getBBox] getDX] > [$die xMax]} continue
  $inst setLocation $left $bottom
  puts [format "moved %s 100 um, to %.2f um from %s (%.2f um before)" [$inst getName] [distance $output $memory] \
    "[[$memory getInst] getName]/[[$memory getMTerm] getName]" $before]
  write_db $::env(BAD_DB)
  exit 0
}
puts "no pin buffer in limits to move"
exit 1
