# openroad -exit scripts/clock_power.tcl, with POWER_DB, POWER_SPEF (typical corner), PLATFORM and SDC
proc give_up {message} {
  puts "FAIL $message"
  puts "clock_power: FAIL"
  exit 1
}

foreach name {POWER_DB POWER_SPEF PLATFORM SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set spef $::env(POWER_SPEF)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_lib $::env(PLATFORM)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
foreach file [list $::env(POWER_DB) $spef $::env(SDC) $cell_lib $sram_lib] {
  if {![file readable $file]} { give_up "cannot read $file" }
}

# typical corner, with the sign-off's extraction
read_liberty $cell_lib
read_liberty $sram_lib
read_db $::env(POWER_DB)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics
# a driver may lack parasitics only where nothing loads it (unused ports and memory outputs, the tree
# builder's dummy loads) or where it is a tie cell
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [sta::find_pin $name]
  if {$section eq "" || $pin eq "NULL"} { give_up "unread line in the annotation report: $line" }
  if {[$pin is_top_level_port]} {
    set net [get_nets -quiet $name]
  } else {
    set net [expr {[$pin net] eq "NULL" ? "" : [$pin net]}]
  }
  set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
  set tie [expr {![$pin is_top_level_port] && [string match *conb* [get_property [$pin instance] ref_name]]}]
  if {$section eq "partially unannotated" || ($loads && !$tie)} { lappend missing $name }
}
if {$section eq ""} { give_up "report_parasitic_annotation gave no count" }
foreach name [lrange $missing 0 4] { puts "FAIL $name drives loads without parasitics" }
if {[llength $missing]} { give_up "[llength $missing] loaded drivers have no parasitics in $spef" }

# design power
sta::redirect_string_begin
report_power -digits 4
set report [sta::redirect_string_end]
puts $report
set groups {}
foreach group {Clock Total} {
  if {![regexp -line "^$group +(\\S+) +(\\S+) +(\\S+) +(\\S+)" $report -> internal switching leakage total] ||
      ![string is double -strict $total]} {
    give_up "no $group row in report_power"
  }
  dict set groups $group [expr {$total * 1e3}]
}
set total [dict get $groups Total]
if {$total <= 0} { give_up "report_power gives no total power" }

# clock tree cells
# every cell that drives a clock: buffers, inverters, gates, delay cells, and the tree builder's dummy loads,
# whose outputs carry the clock to no net
set scene [sta::cmd_scene]
set tree {}
foreach inst [get_cells -hierarchical *] {
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set clocks {}
  set connected 0
  foreach pin $outputs {
    if {![sta::is_clock $pin]} continue
    foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
    if {[$pin net] ne "NULL"} { set connected 1 }
  }
  if {![llength $clocks]} continue
  set cell [get_property $inst ref_name]
  if {!$connected} {
    set kind "dummy loads"
  } elseif {[string match *lclkp* $cell]} {
    set kind "clock gates"
  } elseif {[string match *dly* $cell]} {
    set kind "delay cells"
  } else {
    set kind "buffers and inverters"
  }
  dict lappend tree [list [join [lsort -unique $clocks] +] $kind] [expr {[lindex [sta::instance_power $inst $scene] 3] * 1e3}]
}

set clock_totals {}
foreach key [dict keys $tree] { dict lappend clock_totals [lindex $key 0] [tcl::mathop::+ {*}[dict get $tree $key]] }
foreach clock [all_clocks] {
  if {![dict exists $clock_totals [get_name $clock]]} { give_up "[get_name $clock] drives no tree cell" }
}

puts [format "%-16s %-22s %6s %10s %7s" clock kind cells power_mw share]
foreach key [lsort [dict keys $tree]] {
  lassign $key clock kind
  set power [tcl::mathop::+ {*}[dict get $tree $key]]
  puts [format "%-16s %-22s %6d %10.3f %6.2f%%" $clock $kind [llength [dict get $tree $key]] $power [expr {100 * $power / $total}]]
}
set tree_total 0
dict for {clock powers} $clock_totals {
  set power [tcl::mathop::+ {*}$powers]
  set tree_total [expr {$tree_total + $power}]
  puts [format "tree %s %.3f mW, %.2f%% of the total" $clock $power [expr {100 * $power / $total}]]
}
puts [format "clock_power: estimate at tt_025C_1v80 with OpenSTA's default activity and the typical-only memory view: total %.3f mW, Clock group %.3f mW (%.2f%%), tree cells %.3f mW (%.2f%%)" \
  $total [dict get $groups Clock] [expr {100 * [dict get $groups Clock] / $total}] $tree_total [expr {100 * $tree_total / $total}]]
