# openroad -exit scripts/read_data.tcl, with READ_DATA_DB, READ_DATA_SPEF (slow corner), READ_DATA_MIN in ns,
# PLATFORM and SDC
# the memories are modelled at typical only, so their read data must keep READ_DATA_MIN of setup slack at
# the slow corner
proc give_up {message} {
  puts "FAIL $message"
  puts "read_data: FAIL"
  exit 1
}

foreach name {READ_DATA_DB READ_DATA_SPEF READ_DATA_MIN PLATFORM SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set limit $::env(READ_DATA_MIN)
if {![string is double -strict $limit]} { give_up "READ_DATA_MIN $limit is not a number" }
set spef $::env(READ_DATA_SPEF)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $::env(PLATFORM)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
foreach file [list $::env(READ_DATA_DB) $spef $::env(SDC) $cell_lib $sram_lib] {
  if {![file readable $file]} { give_up "cannot read $file" }
}

# slow corner, with the sign-off's extraction
read_liberty $cell_lib
read_liberty $sram_lib
read_db $::env(READ_DATA_DB)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics on the read data
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
  if {[string match " *" $line]} { dict set unannotated [string trim $line] 1 }
}

# worst path from each memory's read data
# every path search warns that core_clk and fab_clk share no period, which the SDC's crossings allow for
suppress_message STA 1010
set memories [get_cells -quiet -hierarchical *u_sram]
if {![llength $memories]} { give_up "no u_sram instance found" }
set failed 0
foreach memory $memories {
  set name [get_full_name $memory]
  set pins {}
  foreach pin [get_pins -quiet $name/dout1*] {
    if {[$pin net] eq "NULL"} continue
    if {[dict exists $unannotated [get_full_name $pin]]} { give_up "[get_full_name $pin] has no parasitics in $spef" }
    # the pin's own slack_max can miss the worst path, so every pin's paths are searched
    set path [find_timing_paths -from $pin -path_delay max]
    if {![llength $path]} { give_up "[get_full_name $pin] reaches no capture register" }
    lappend pins [list $pin [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  if {![llength $pins]} { give_up "$name has no connected dout1 pin" }

  lassign [lindex [lsort -real -index 1 $pins] 0] pin slack endpoint
  set result [expr {$slack < $limit ? "FAIL" : "pass"}]
  if {$result eq "FAIL"} { incr failed }
  puts [format "memory %s slack %.3f ns, %s to %s, %d pins %s" $name $slack [get_full_name $pin] $endpoint \
    [llength $pins] $result]
}

if {$failed} {
  puts [format "read_data: FAIL, %d of %d memories under %.3f ns at ss_100C_1v60" $failed [llength $memories] $limit]
  exit 1
}
puts [format "read_data: pass, %d memories at %.3f ns or more at ss_100C_1v60" [llength $memories] $limit]
