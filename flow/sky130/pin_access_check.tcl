# pin access of the named cells on a saved database, run apart from the ECO's session (eco_common.tcl,
# check_pin_access gives why)
source [file join [file dirname [info script]] common.tcl]
read_db $::env(PIN_ACCESS_DB)
routing_layers
pin_access

set block [ord::get_db_block]
set channel [open $::env(PIN_ACCESS_CELLS)]
set names [split [string trim [read $channel]] \n]
close $channel
set out [open $::env(PIN_ACCESS_OUT) w]
set checked 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts $out "missing $name"
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {![llength [$iterm getPrefAccessPoints]]} { puts $out "noaccess $name [[$iterm getMTerm] getName]" }
  }
  incr checked
}
puts $out "checked $checked"
close $out
