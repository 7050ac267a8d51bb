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

# the kit's memory has no view at -40 C, so its -55 C view stands in at the fast corner
set corner_libs [dict create \
  slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib] \
  typical [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib] \
  fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]]
foreach file [concat $lefs {*}[dict values $corner_libs] $::env(IHP_NETLIST) $::env(IHP_SDC)] {
  if {![file readable $file]} { fail "can't read $file" }
}

# views, netlist and constraints
if {[catch {
  foreach lef $lefs { read_lef $lef }
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs { read_liberty -corner $corner $lib }
  }
  read_verilog $::env(IHP_NETLIST)
  link_design vpc_slice
  read_sdc $::env(IHP_SDC)
} message]} {
  fail $message
}

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[sta::find_liberty_cell $master] eq ""} { fail "[$inst getName] ($master) has no Liberty view" }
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
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3
report_tns -digits 3

# slack by clock
set failed 0
dict for {clock target} $targets {
  set paths [find_timing_paths -to [get_clocks $clock] -path_delay max -corner slow -group_path_count 1]
  if {[llength $paths] == 0} { fail "no path is timed against $clock" }
  set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
  puts [format "worst setup slack %s: %.3f ns (period %.3f ns, slow_1p08V_125C)" $clock $slack [get_property [get_clocks $clock] period]]
  if {$slack < 0} { set failed 1 }
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "worst setup slack of all paths: %.3f ns (ideal clocks, no wires)" $worst]

# hold at the memory inputs
# clocks are ideal, so these are the figures that the layout's hold repair starts from; they are printed and not judged
set memories [get_cells -hierarchical -filter "ref_name == $sram"]
set memory_inputs {
  "write data" {B_DIN*}
  "write address" {B_ADDR*}
  "write mask" {B_BM*}
  "write enables" {B_MEN B_WEN}
  "read address" {A_ADDR*}
  "read enables" {A_MEN A_REN}
}
puts [format "%-20s %-8s %6s %8s %10s %11s  %s" "memory inputs" corner pins negative "hold (ns)" "setup (ns)" "worst hold endpoint, from"]
dict for {group patterns} $memory_inputs {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet -of_objects $memories -filter "lib_pin_name =~ $pattern"]
  }
  if {[llength $pins] == 0} { fail "no $group pins on the $sram instances" }

  foreach corner [dict keys $corner_libs] {
    set paths [find_timing_paths -to $pins -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
      # only a tie cell may leave a memory input without a hold path
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} { fail "[get_full_name $pin] is unconnected" }
        set drivers [lmap term [$net getITerms] {
          if {[$term isOutputSignal]} { [[$term getInst] getMaster] getName } else continue
        }]
        if {[llength $drivers] != 1 || ![string match "sg13g2_tie*" [lindex $drivers 0]]} {
          fail "no hold path reaches [get_full_name $pin], and no tie cell drives it"
        }
      }
      puts [format "%-20s %-8s %6d %8s %10s %11s  %s" $group $corner [llength $pins] - - - "tied, no path"]
      continue
    }
    set worst [lindex $paths 0]
    set negative 0
    foreach path $paths {
      if {[get_property $path slack] < 0} { incr negative }
      if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    set hold [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    set startpoint [get_full_name [get_property $worst startpoint]]

    # a new search frees the paths of the last one, so the hold path is read out first
    set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max -corner $corner -sort_by_slack] 0] slack]
    puts [format "%-20s %-8s %6d %8d %10.3f %11.3f  %s, from %s" $group $corner [llength $pins] $negative \
      $hold $setup $endpoint $startpoint]
  }
}

# hold elsewhere
foreach corner [dict keys $corner_libs] {
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
  set memory_count 0
  set other_count 0
  set other_worst ""
  foreach path $paths {
    set endpoint [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$endpoint ne "NULL" && [[[$endpoint getInst] getMaster] getName] eq $sram} {
      incr memory_count
      continue
    }
    incr other_count
    if {$other_worst eq "" || [get_property $path slack] < [get_property $other_worst slack]} { set other_worst $path }
  }
  if {$other_count == 0} {
    puts [format "worst hold elsewhere at %s: no negative slack (%d memory pins negative)" $corner $memory_count]
  } else {
    puts [format "worst hold elsewhere at %s: %.3f ns at %s, from %s (%d endpoints negative, and %d memory pins)" $corner \
      [get_property $other_worst slack] [get_full_name [get_property $other_worst endpoint]] \
      [get_full_name [get_property $other_worst startpoint]] $other_count $memory_count]
  }
}

report_checks -path_delay min -corner fast -to [get_pins -of_objects $memories -filter "lib_pin_name =~ B_DIN*"] -fields {cap slew} -digits 3

if {$violations > 0} { fail "$violations slew, capacitance or fanout violations remain after repair" }
if {$failed || $worst < 0} { fail "negative setup slack" }
puts "IHP TIMING PASS (setup and electrical limits; hold is printed, not judged)"
