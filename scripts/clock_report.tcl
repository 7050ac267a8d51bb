# openroad -exit scripts/clock_report.tcl, with CLOCK_DB, CORNER (slow or fast), PLATFORM, SDC, REPORT_DIR,
# and either CLOCK_LIMITS or CLOCK_MAX_SKEW and CLOCK_MAX_INSERTION set
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc give_up {message} {
  fail $message
  puts "clock_report: $::failures failures"
  exit 1
}
proc env_or_empty {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

foreach name {CLOCK_DB CORNER PLATFORM SDC REPORT_DIR} {
  if {[env_or_empty $name] eq ""} { give_up "$name is not set" }
}
set corner $::env(CORNER)
set platform $::env(PLATFORM)
set report_dir $::env(REPORT_DIR)

# targets in ns by clock
set targets {}
set limits_file [env_or_empty CLOCK_LIMITS]
if {$limits_file ne ""} {
  if {[catch {open $limits_file} channel]} { give_up "cannot read the limits file $limits_file" }
  foreach line [split [read $channel] \n] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
      close $channel
      give_up "limits line \"$line\" is not: clock max_skew max_insertion"
    }
    dict set targets [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
} elseif {[string is double -strict [env_or_empty CLOCK_MAX_SKEW]] &&
          [string is double -strict [env_or_empty CLOCK_MAX_INSERTION]]} {
  dict set targets * [list $::env(CLOCK_MAX_SKEW) $::env(CLOCK_MAX_INSERTION)]
} else {
  give_up "no targets: set CLOCK_LIMITS, or CLOCK_MAX_SKEW and CLOCK_MAX_INSERTION in ns"
}

# one corner per session
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
switch $corner {
  slow { read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib }
  fast { read_liberty $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib }
  default { give_up "corner $corner is neither slow nor fast" }
}
read_liberty $platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(CLOCK_DB)
read_sdc $::env(SDC)
source $platform/sky130hd/setRC.tcl

# latencies are quoted without on-chip variation, so the derates that the SDC sets are removed
unset_timing_derate
set_propagated_clock [all_clocks]

set spef [env_or_empty SPEF_$corner]
if {$spef ne ""} {
  read_spef $spef
  set parasitics spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics global_routing
} else {
  estimate_parasitics -placement
  set parasitics placement
}

set clocks [all_clocks]
if {![llength $clocks]} { give_up "the SDC defines no clock" }

# latency of every register and macro clock pin to the rising clock edge
sta::find_requireds
set latencies {}
set unclocked {}
set ideal {}
set sinks [all_registers -clock_pins]
if {![llength $sinks]} { give_up "no register or macro clock pin found" }
foreach pin $sinks {
  set name [get_full_name $pin]
  set macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
  set reached {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock mode]} continue
        if {$mode eq "ideal"} {
          lappend ideal $name
          continue
        }
        set edge [lindex [sta::Clock_waveform [get_clocks $clock]] 0]
        set latency [expr {[$path arrival] * 1e9 - $edge}]
        if {![dict exists $reached $clock] || $latency > [dict get $reached $clock]} {
          dict set reached $clock $latency
        }
      }
      $paths finish
    }
  }
  if {![dict size $reached]} {
    lappend unclocked $name
  }
  dict for {clock latency} $reached {
    dict lappend latencies $clock [list $name $latency $macro]
  }
}
foreach {names problem} [list $unclocked "has no clock arrival" [lsort -unique $ideal] "sees an ideal clock"] {
  foreach name [lrange $names 0 4] {
    fail "$name $problem"
  }
  if {[llength $names] > 5} {
    fail "[expr {[llength $names] - 5}] more clock pins [string map {has have sees see} $problem]"
  }
}

# the tool's own setup skew is shown beside the spread and is not held to the target, because it adds the
# clock uncertainty and takes clock gates' CLK pins as targets too
sta::redirect_string_begin
report_clock_skew -setup -digits 3
set skew_text [sta::redirect_string_end]
puts $skew_text
set sta_skews {}
foreach line [split $skew_text \n] {
  regexp {^Clock (\S+)} $line -> section
  if {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> value]} {
    dict set sta_skews $section $value
  }
}

file mkdir $report_dir
set summary [open $report_dir/clock_$corner.tsv w]
puts $summary [join {corner clock sinks latency_min_ns latency_max_ns latency_mean_ns skew_ns sta_skew_ns insertion_ns max_skew_ns max_insertion_ns parasitics result} \t]
set sink_table [open $report_dir/clock_sinks_$corner.tsv w]
puts $sink_table [join {corner clock pin latency_ns} \t]

foreach clock [lsort [lmap clock $clocks {get_name $clock}]] {
  set failures_before $failures
  if {[dict exists $targets $clock]} {
    lassign [dict get $targets $clock] max_skew max_insertion
  } elseif {[dict exists $targets *]} {
    lassign [dict get $targets *] max_skew max_insertion
  } else {
    fail "$clock has no target"
    set max_skew none
    set max_insertion none
  }
  if {![dict exists $latencies $clock]} {
    fail "$clock reaches no register or macro clock pin"
    puts $summary [join [list $corner $clock 0 - - - - - - $max_skew $max_insertion $parasitics fail] \t]
    continue
  }

  # skew is taken over the registers; the memories are planned to lead them, and their lead on the
  # registers' mean is held between 0 and CLOCK_MAX_MACRO_LEAD
  set values {}
  set macro_values {}
  foreach sink [dict get $latencies $clock] {
    lassign $sink name latency macro
    if {$macro} {
      lappend macro_values $latency
    } else {
      lappend values $latency
    }
    puts $sink_table [join [list $corner $clock $name [format %.4f $latency]] \t]
  }
  if {![llength $values]} {
    fail "$clock reaches no register clock pin"
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$high - $low}]
  set sta_skew [expr {[dict exists $sta_skews $clock] ? [dict get $sta_skews $clock] : "none"}]
  if {$sta_skew eq "none"} {
    fail "report_clock_skew gives no setup skew for $clock"
  }

  if {$max_skew ne "none" && $skew > $max_skew} {
    fail "$clock skew [format %.3f $skew] ns at $corner exceeds [format %.3f $max_skew] ns"
  }
  if {$max_insertion ne "none" && $high > $max_insertion} {
    fail "$clock insertion delay [format %.3f $high] ns at $corner exceeds [format %.3f $max_insertion] ns"
  }
  set lead_text ""
  if {[llength $macro_values]} {
    set max_lead [env_or_empty CLOCK_MAX_MACRO_LEAD]
    if {![string is double -strict $max_lead]} { set max_lead 0 }
    set lead_low [expr {$mean - [tcl::mathfunc::max {*}$macro_values]}]
    set lead_high [expr {$mean - [tcl::mathfunc::min {*}$macro_values]}]
    set lead_text [format "  memories lead %.3f to %.3f ns (at most %.3f)" $lead_low $lead_high $max_lead]
    if {$lead_low < 0 || $lead_high > $max_lead} {
      fail [format "%s memory clock lead %.3f to %.3f ns at %s lies outside 0 to %.3f ns" $clock $lead_low $lead_high $corner $max_lead]
    }
    set high [expr {max($high, [tcl::mathfunc::max {*}$macro_values])}]
  }
  set result [expr {$failures == $failures_before ? "pass" : "fail"}]

  puts [format "clock %-8s %-4s %5d sinks  latency %.3f to %.3f ns, mean %.3f  skew %.3f ns (report_clock_skew %s)  insertion %.3f ns  targets %s / %s ns%s  %s" \
    $clock $corner [llength $values] $low $high $mean $skew $sta_skew $high $max_skew $max_insertion $lead_text $result]
  puts $summary [join [list $corner $clock [llength $values] [format %.4f $low] [format %.4f $high] [format %.4f $mean] \
    [format %.4f $skew] $sta_skew [format %.4f $high] $max_skew $max_insertion $parasitics $result] \t]
}
close $summary
close $sink_table

if {$failures} {
  puts "clock_report: $failures failures at $corner, parasitics from $parasitics"
  exit 1
}
puts "clock_report: pass at $corner, parasitics from $parasitics"
