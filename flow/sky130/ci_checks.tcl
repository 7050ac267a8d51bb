source [file join [file dirname [info script]] setup.tcl]
read_db $stages/3_4_detailed.odb

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# constraints: every name in the SDC matches an object, and check_setup is clean
set sdc_log ""
tee -quiet -variable sdc_log "read_sdc $::env(VPC_SDC)"
foreach line [split $sdc_log \n] {
  if {[regexp {not found|no valid objects} $line]} {
    fail "constraint matches nothing: $line"
  }
}
set setup_log ""
tee -quiet -variable setup_log "check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks"
if {[string trim $setup_log] ne ""} {
  fail "check_setup is not clean:\n$setup_log"
}

# macros: fixed, inside the core, on the manufacturing grid, R0 or MX, and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] is outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro [$inst getName] is [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, not eight"
}

# supplies: every supply pin on VDD or VSS, and both grids connected
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $loose]} {
  fail "[llength $loose] supply pins are not on VDD or VSS, such as [lrange $loose 0 4]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net grid: $message"
  }
}

if {$failures} {
  puts "ci checks: $failures failures"
  exit 1
}
puts "ci checks: pass"
