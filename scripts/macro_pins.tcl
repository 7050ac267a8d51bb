# openroad -exit scripts/macro_pins.tcl, with MACRO_DB, MACRO_SPEF (slow corner), PLATFORM, SDC, MACRO_MAX_SLEW
# and MACRO_REPORT_DIR
# the sign-off holds the memories' inputs only to the SDC's 1.5 ns, because OpenSTA takes no
# set_max_transition on pins (STA-0100); this holds them to the memory view's default_max_transition
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc is_pin_buffer {inst} {
  return [regexp {(^|/)(macro_pin|touchup_macro)_} [$inst getName]]
}
proc give_up {message} {
  fail $message
  puts "macro_pins: $::failures failures"
  exit 1
}

foreach name {MACRO_DB MACRO_SPEF PLATFORM SDC MACRO_MAX_SLEW MACRO_REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set limit $::env(MACRO_MAX_SLEW)
if {![string is double -strict $limit]} { give_up "MACRO_MAX_SLEW $limit is not a number" }
foreach name {MACRO_DB MACRO_SPEF} {
  if {![file readable $::env($name)]} { give_up "$name $::env($name) cannot be read" }
}

# slow corner, with the sign-off's extraction
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PLATFORM)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(MACRO_DB)
read_sdc $::env(SDC)
read_spef $::env(MACRO_SPEF)
file mkdir $::env(MACRO_REPORT_DIR)
set annotation [file join $::env(MACRO_REPORT_DIR) annotation.txt]
report_parasitic_annotation -report_unannotated > $annotation
set unannotated {}
foreach line [split [read [set channel [open $annotation]]] \n] {
  if {[string match " *" $line]} { dict set unannotated [string trim $line] 1 }
}
close $channel

# every connected input of every memory but its clocks
set block [ord::get_db_block]
set checked 0
set worst 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {![$iterm isInputSignal] || [string match clk* [[$iterm getMTerm] getName]]} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} { give_up "[$inst getName]/[[$iterm getMTerm] getName] is not found by the timer" }
    # tie cells drive no extracted net and no transition
    foreach driver [get_pins -of_objects [$pin net] -filter "direction == output"] {
      if {[dict exists $unannotated [get_full_name $driver]] && ![string match *conb* [get_property [get_cells -of_objects $driver] ref_name]]} {
        fail "[get_full_name $pin] is driven by [get_full_name $driver] without extracted parasitics"
      }
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} { fail [format "%s transition %.3f ns exceeds %.3f ns" [get_full_name $pin] $slew $limit] }
    set worst [expr {max($worst, $slew)}]
    incr checked
  }
}
if {$checked == 0} { give_up "no memory input pins found" }

# pin buffers
# the 50 um is the flow's own reach for a buffer at a memory pin (macro_buffers.tcl). a buffer is measured
# only against a memory pin on its own nets, because the first buffer of a chain reaches its pin through
# the next one, and that one fails as chained
# a pin on a memory side whose strip is blocked (the memories flush with the core's west and east edges) is
# measured from the nearer end of that side, the nearest point where a cell can stand
proc blocked {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if {$x <= [$core xMin] || $x >= [$core xMax]} { return 1 }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  return 0
}
proc reach_point {iterm} {
  set box [[$iterm getInst] getBBox]
  set step [ord::microns_to_dbu 12.0]
  lassign [$iterm getAvgXY] found x y
  if {$y >= [$box yMax] - 2000 || $y <= [$box yMin] + 2000} { return [list $x $y] }
  set side_x [expr {$x <= [$box xMin] + 2000 ? [$box xMin] - $step : [$box xMax] + $step}]
  if {![blocked $side_x $y]} { return [list $x $y] }
  incr ::side_pins
  return [list $x [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] : [$box yMax]}]]
}
set side_pins 0
set detached 0
set reach 50.0
set buffers 0
set chained 0
set farthest {0.0 none none}
foreach inst [$block getInsts] {
  if {![is_pin_buffer $inst]} continue
  incr buffers
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  set pairs {}
  foreach iterm [[$input getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend pairs [list $input $iterm] }
    if {[is_pin_buffer [$iterm getInst]]} {
      fail "[$inst getName] is chained behind [[$iterm getInst] getName]"
      incr chained
    }
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { lappend pairs [list $output $iterm] }
  }
  if {![llength $pairs]} { incr detached }
  foreach pair $pairs {
    lassign $pair own memory
    lassign [$own getAvgXY] found x y
    lassign [reach_point $memory] memory_x memory_y
    set distance [ord::dbu_to_microns [expr {abs($x - $memory_x) + abs($y - $memory_y)}]]
    set pin "[[$memory getInst] getName]/[[$memory getMTerm] getName]"
    if {$distance > $reach} { fail [format "%s is %.2f um from %s (at most %.0f um)" [$inst getName] $distance $pin $reach] }
    if {$distance > [lindex $farthest 0]} { set farthest [list $distance [$inst getName] $pin] }
  }
}
puts [format "macro_pins: %d pin buffers, %d chained, farthest %.2f um (%s, %s)" $buffers $chained {*}$farthest]
puts "macro_pins: $side_pins buffered pins on a blocked side measured from the side's end, $detached pin buffers with a repair buffer between them and their pin"

puts [format "macro_pins: %d memory inputs, worst transition %.3f ns (at most %.3f), %d failures" $checked $worst $limit $failures]
exit [expr {$failures ? 1 : 0}]
