proc fail {message} {
  puts "IHP TIMING FAIL: $message"
  exit 1
}

proc cell_summary {} {
  set cells 0
  set buffers 0
  set area 0.0
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    if {[[sta::find_liberty_cell [$master getName]] is_buffer]} { incr buffers }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  return [list $cells $buffers $area]
}

foreach name {PDK_ROOT IHP_NETLIST IHP_SDC} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/$sram.lef]
set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib]
foreach file [concat $lefs $libs $::env(IHP_NETLIST) $::env(IHP_SDC)] {
  if {![file readable $file]} { fail "can't read $file" }
}

# views, netlist and constraints
if {[catch {
  foreach lef $lefs { read_lef $lef }
  foreach lib $libs { read_liberty $lib }
  read_verilog $::env(IHP_NETLIST)
  link_design vpc_slice
  read_sdc $::env(IHP_SDC)
} message]} {
  fail $message
}

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[sta::find_liberty_cell $master] eq ""} { fail "[$inst getName] ($master) has no slow Liberty view" }
  if {$master eq $sram} { incr macros }
}

# clocks against their targets
set targets {core_clk 13.333 fab_clk 20.0}
dict for {clock target} $targets {
  if {[get_clocks -quiet $clock] eq ""} { fail "the constraints define no $clock" }
  set period [get_property [get_clocks $clock] period]
  if {$period > $target + 0.0005} { fail "$clock has a period of $period ns, above its $target ns target" }
}

if {![check_setup -verbose -unconstrained_endpoints -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]} {
  fail "check_setup found unconstrained or unclocked logic"
}

# inputs without a port budget must be bounded by set_max_delay
with_output_to_variable missing { check_setup -verbose -no_input_delay }
foreach line [split $missing "\n"] {
  if {![regexp {^  (\S+)$} $line -> port]} continue
  if {[llength [find_timing_paths -from [get_ports $port] -path_delay max]] == 0} {
    fail "$port has neither an input delay nor a set_max_delay"
  }
}

set synthesized [cell_summary]
set synthesized_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]

# electrical repair
# synthesis builds no fanout trees, so its buffers are removed and every net is buffered by gain,
# as the floorplan stage would, before slack is judged
remove_buffers
set unbuffered [cell_summary]
repair_design -pre_placement
set repaired [cell_summary]

# cell counts
puts [format "%-34s %8s %8s %12s" stage cells buffers "area (um2)"]
foreach {stage summary} [list "as synthesized" $synthesized "without synthesis buffers" $unbuffered "after fanout repair" $repaired] {
  puts [format "%-34s %8d %8d %12.0f" $stage {*}$summary]
}
puts "memory macros: $macros of $sram"
puts [format "worst setup slack as synthesized, before fanout repair: %.3f ns" $synthesized_slack]

# electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]

# worst paths
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_tns -digits 3

# slack by clock
set failed 0
dict for {clock target} $targets {
  set paths [find_timing_paths -to [get_clocks $clock] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} { fail "no path is timed against $clock" }
  set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
  puts [format "worst setup slack %s: %.3f ns (period %.3f ns, slow_1p08V_125C)" $clock $slack [get_property [get_clocks $clock] period]]
  if {$slack < 0} { set failed 1 }
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "worst setup slack of all paths: %.3f ns (ideal clocks, no wires)" $worst]

if {$violations > 0} { fail "$violations slew, capacitance or fanout violations remain after repair" }
if {$failed || $worst < 0} { fail "negative setup slack" }
puts "IHP TIMING PASS"
