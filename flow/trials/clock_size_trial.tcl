# trial, not part of the flow: how far resizing the core_clk tree's own cells alone narrows the register
# skew, in the timer only (no legalization, no routing; each net keeps its extracted parasitics)
# openroad -exit flow/trials/clock_size_trial.tcl with TRIAL_DB, PLATFORM, SDC, TRIAL_OUT and, for the
# sign-off's extraction, TRIAL_SPEF (slow corner); without it, placement parasitics
# greedy: each step tries every other size of each clock cell on the paths to the eight earliest and the
# eight latest registers and keeps the one that lowers the cost most; the cost is the register spread at the
# slow corner, a little for each register near either end, and a penalty for a memory lead outside 0 to
# 0.8 ns or an insertion over 4 ns
foreach name {TRIAL_DB PLATFORM SDC TRIAL_OUT} {
  if {![info exists ::env($name)]} { puts "clock_size_trial: $name is not set"; exit 1 }
}
set platform $::env(PLATFORM)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(TRIAL_DB)
read_sdc $::env(SDC)
source $platform/sky130hd/setRC.tcl
unset_timing_derate
set_propagated_clock [all_clocks]
if {[info exists ::env(TRIAL_SPEF)]} {
  read_spef $::env(TRIAL_SPEF)
  set parasitics spef
} else {
  estimate_parasitics -placement
  set parasitics placement
}
set block [ord::get_db_block]
set out [open $::env(TRIAL_OUT) w]
proc say {text} { puts $text; puts $::out $text; flush $::out }

# sinks and their clock cells, by walking core_clk's nets in odb
set sinks {}
set macros {}
set cells {}
set parent [dict create]
proc walk {net depth} {
  global sinks macros cells parent
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [$iterm getMTerm]
    if {[[$inst getMaster] isBlock]} {
      lappend macros "[$inst getName]/[$pin getName]"
      continue
    }
    if {[regexp {__(clkbuf|clkinv|buf|inv|sdlclkp|dlclkp|clkdlybuf4s\d+)_} $master]} {
      if {[$pin getName] ni {A CLK}} continue
      lappend cells [$inst getName]
      foreach o [$inst getITerms] {
        if {[$o getIoType] eq "OUTPUT" && [$o getNet] ne "NULL"} { walk [$o getNet] [expr {$depth + 1}] }
      }
      continue
    }
    if {[$pin getName] in {CLK CLK_N GATE_N}} { lappend sinks "[$inst getName]/[$pin getName]" }
  }
}
walk [[$block findBTerm core_clk] getNet] 0
say "clock_size_trial: $parasitics parasitics, [llength $sinks] register pins, [llength $macros] memory pins, [llength $cells] clock cells"

proc latency {name} {
  set pin [get_pins $name]
  set best ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\^ \(clock prop\)} [$path tag]]} continue
      set value [expr {[$path arrival] * 1e9}]
      if {$best eq "" || $value > $best} { set best $value }
    }
    $paths finish
  }
  return $best
}

proc measure {} {
  global sinks macros parasitics
  # replace_cell drops the placement estimate of the cell's nets, so it is made again; the sign-off's
  # extraction stays on the nets
  if {$parasitics eq "placement"} { estimate_parasitics -placement }
  sta::find_requireds
  set values {}
  set low 1e9; set high -1e9; set sum 0
  foreach name $sinks {
    set value [latency $name]
    if {$value eq ""} continue
    dict set values $name $value
    set sum [expr {$sum + $value}]
    if {$value < $low} { set low $value; set early $name }
    if {$value > $high} { set high $value; set late $name }
  }
  set mean [expr {$sum / [dict size $values]}]
  set mlow 1e9; set mhigh -1e9
  foreach name $macros {
    set value [latency $name]
    set mlow [expr {min($mlow, $value)}]
    set mhigh [expr {max($mhigh, $value)}]
  }
  set lead_low [expr {$mean - $mhigh}]
  set lead_high [expr {$mean - $mlow}]
  set insertion [expr {max($high, $mhigh)}]
  # the registers within 0.03 ns of either end count a little, so that a step that moves some of a tied
  # end is taken; the four earliest and latest registers give the candidate cells
  set tails 0
  set ordered [lsort -real -stride 2 -index 1 $values]
  foreach {name value} $ordered {
    if {$value < $low + 0.03 || $value > $high - 0.03} { incr tails }
  }
  set earliest [lmap {name value} [lrange $ordered 0 7] {set name}]
  set latest [lmap {name value} [lrange $ordered end-7 end] {set name}]
  set cost [expr {$high - $low + 0.0005 * $tails + 4 * max(0, -$lead_low) + 4 * max(0, $lead_high - 0.8) + 4 * max(0, $insertion - 4.0)}]
  return [list cost $cost skew [expr {$high - $low}] low $low high $high mean $mean lead_low $lead_low lead_high $lead_high \
    insertion $insertion early $early late $late earliest $earliest latest $latest tails $tails]
}

proc describe {m} {
  return [format "skew %.3f ns (%.3f to %.3f, mean %.3f), memories lead %.3f to %.3f, insertion %.3f, %d registers within 0.03 ns of an end, cost %.4f" \
    [dict get $m skew] [dict get $m low] [dict get $m high] [dict get $m mean] [dict get $m lead_low] [dict get $m lead_high] \
    [dict get $m insertion] [dict get $m tails] [dict get $m cost]]
}

# clock cells on the clock path to a sink, root first
proc path_cells {sink} {
  set slash [string last / $sink]
  set inst [[ord::get_db_block] findInst [string range $sink 0 [expr {$slash - 1}]]]
  set result {}
  set iterm [$inst findITerm [string range $sink [expr {$slash + 1}] end]]
  while 1 {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} { set driver [$other getInst] }
    }
    if {$driver eq ""} break
    set result [linsert $result 0 [$driver getName]]
    set iterm [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  }
  return $result
}

proc alternatives {master} {
  set lib sky130_fd_sc_hd__
  if {[regexp {__clkbuf_(\d+)$} $master]} { return [lmap n {1 2 4 8 16} {string cat $lib clkbuf_$n}] }
  if {[regexp {__sdlclkp_(\d+)$} $master]} { return [lmap n {1 2 4} {string cat $lib sdlclkp_$n}] }
  if {[regexp {__dlclkp_(\d+)$} $master]} { return [lmap n {1 2 4} {string cat $lib dlclkp_$n}] }
  if {[regexp {__clkdlybuf4s\d+_\d$} $master]} {
    set result {}
    foreach d {15 18 25 50} { foreach n {1 2} { lappend result ${lib}clkdlybuf4s${d}_$n } }
    return $result
  }
  if {[regexp {__buf_(\d+)$} $master]} { return [lmap n {1 2 4 6 8 12 16} {string cat $lib buf_$n}] }
  return {}
}

proc master_of {name} { return [[[[ord::get_db_block] findInst $name] getMaster] getName] }

set now [measure]
say "start: [describe $now]"
set steps [expr {[info exists ::env(TRIAL_STEPS)] ? $::env(TRIAL_STEPS) : 40}]
set changes {}
for {set step 1} {$step <= $steps} {incr step} {
  set candidates {}
  foreach sink [concat [dict get $now earliest] [dict get $now latest]] {
    lappend candidates {*}[path_cells $sink]
  }
  set candidates [lsort -unique $candidates]
  set best ""
  foreach cell $candidates {
    if {$cell eq "clock_trunk_root"} continue
    set from [master_of $cell]
    foreach to [alternatives $from] {
      if {$to eq $from} continue
      replace_cell $cell $to
      set trial [measure]
      if {[dict get $trial cost] < [dict get $now cost] - 0.0004 &&
          ($best eq "" || [dict get $trial cost] < [dict get [lindex $best 2] cost])} {
        set best [list $cell $to $trial $from]
      }
      replace_cell $cell $from
    }
  }
  if {$best eq ""} {
    say "step $step: no size of the [llength $candidates] cells on the eight earliest and latest registers' paths lowers the cost"
    break
  }
  lassign $best cell to now from
  replace_cell $cell $to
  lappend changes [list $cell $from $to]
  say "step $step: $cell $from -> $to: [describe $now]"
}
set now [measure]
say "end: [llength $changes] cells resized: [describe $now]"
# the check of the method: with every change undone the figures must come back to the start's
foreach change [lreverse $changes] {
  lassign $change cell from to
  replace_cell $cell $from
}
say "undone: [describe [measure]]"
close $out
