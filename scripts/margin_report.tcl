# openroad -exit scripts/margin_report.tcl, with MARGIN_DB, CORNER (slow or fast), PLATFORM, SDC, SPEF and
# REPORT_DIR set, and MARGIN_LIB (the slow corner's Liberty with scaled capacitance limits) for slow
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc give_up {message} {
  fail $message
  puts "margin_report: $::failures failures"
  exit 1
}

foreach name {MARGIN_DB CORNER PLATFORM SDC SPEF REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} { give_up "corner $corner is neither slow nor fast" }
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
source [file join [file dirname [info script]] .. flow sky130 margins.tcl]

# one corner per session
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram $::env(PLATFORM)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
if {$corner eq "slow"} {
  if {![info exists ::env(MARGIN_LIB)] || ![file readable $::env(MARGIN_LIB)]} { give_up "MARGIN_LIB is not readable" }
  read_liberty $::env(MARGIN_LIB)
} else {
  read_liberty $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
}
read_liberty $sram
foreach file [list $::env(MARGIN_DB) $::env(SPEF)] {
  if {![file readable $file]} { give_up "$file is not readable" }
}
read_db $::env(MARGIN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set block [ord::get_db_block]


if {$corner eq "slow"} {
  # transition and capacitance on data nets, against the margins
  set_max_transition $::margin_slew_ns [current_design]
  set report $report_dir/margin_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
  set data_nets {}
  set clock_nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![string match *VIOLATED* $line]} continue
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
    if {[llength $pin] == 1} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
      set net [$port getNet]
    } else {
      close $channel
      give_up "pin $name in $report is not found"
    }
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] 1
    } else {
      dict set data_nets [$net getName] 1
    }
  }
  close $channel
  puts [format "margin data nets: %d above %.2f ns or %.0f%% of their capacitance limit at the slow corner" \
    [dict size $data_nets] $::margin_slew_ns [expr {100 * $::margin_cap_scale}]]
  puts "margin clock nets: [dict size $clock_nets] above the same margins, for information"
  set channel [open $report_dir/margin_data_nets.txt w]
  foreach name [dict keys $data_nets] { puts $channel $name }
  close $channel
  foreach name [lrange [dict keys $data_nets] 0 19] { puts "  data net $name" }
  if {[dict size $data_nets]} { fail "[dict size $data_nets] data nets above the transition or capacitance margin" }

  # setup, and the endpoints that a complex spare (up to 1.1 ns) would not fit
  set worst [sta::worst_slack -max]
  puts [format "margin setup: worst %.3f ns against %.3f ns at the slow corner" $worst $::margin_setup_ns]
  if {$worst < $::margin_setup_ns} { fail "setup slack [format %.3f $worst] ns is below the margin" }
  sta::redirect_string_begin
  report_checks -path_delay max -slack_max 1.1 -group_path_count 100000 -endpoint_path_count 1 -format end
  set ends [regexp -all -line {\((MET|VIOLATED)\)$} [sta::redirect_string_end]]
  puts "margin setup: $ends endpoints below 1.1 ns, for information"

  # the worst path's stages, with their transitions; the paths come sorted by slack, and the first is read
  sta::redirect_string_begin
  report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} -digits 3
  set path [sta::redirect_string_end]
  set channel [open $report_dir/margin_worst_setup.rpt w]
  puts $channel $path
  close $channel
  set stages 0
  set slow 0
  set highest 0.0
  foreach line [split $path \n] {
    if {[string match *data*arrival*time* $line]} break
    if {![regexp {^([0-9.\s]+)[\^v]\s+\S+\s+\((\S+)\)$} [string trimright $line] -> values cell]} continue
    if {[llength $values] < 3 || [regexp {clkbuf|clkinv|dlygate|dlymetal|clkdly|^in$} $cell]} continue
    set slew [lindex $values end-2]
    incr stages
    if {$slew > 0.6} { incr slow }
    set highest [expr {max($highest, $slew)}]
  }
  if {!$stages} { fail "the worst setup path was not read from $report_dir/margin_worst_setup.rpt" }
  puts [format "margin worst path: %d data pins, %d with a transition over 0.6 ns, highest %.3f ns" $stages $slow $highest]
} else {
  set worst [sta::worst_slack -min]
  report_checks -path_delay min -fields {slew cap fanout} -digits 3 > $report_dir/margin_worst_hold.rpt
  puts [format "margin hold: worst %.3f ns against %.3f ns at the fast corner" $worst $::margin_hold_ns]
  if {$worst < $::margin_hold_ns} { fail "hold slack [format %.3f $worst] ns is below the margin" }
}

puts "margin_report: $failures failures"
exit [expr {$failures > 0}]
