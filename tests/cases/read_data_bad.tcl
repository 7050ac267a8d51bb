# a routed database with one fault that scripts/read_data.tcl must report: the cells on the worst read-data
# path of a memory that meets the limit are made the weakest of their kind, which keeps their pins and wires
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PLATFORM)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(READ_DATA_DB)
read_spef $::env(READ_DATA_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
suppress_message STA 1010
set limit $::env(READ_DATA_MIN)
set block [ord::get_db_block]

proc read_pins {name} {
  set pins {}
  foreach pin [get_pins $name/dout1*] {
    if {[$pin net] ne "NULL"} { lappend pins $pin }
  }
  return $pins
}
proc memory_slack {name} {
  return [get_property [find_timing_paths -from [read_pins $name] -path_delay max] slack]
}

# the memory that meets the limit with the least margin gets the cells of its worst read-data path made the
# weakest of their kind, one after another from its pin, until it falls below the limit. one weaker cell
# costs 0.05 to 0.2 ns, so a memory with more margin needs several
set candidates {}
foreach memory [get_cells -hierarchical *u_sram] {
  set name [get_full_name $memory]
  set before [memory_slack $name]
  if {$before >= $limit} { lappend candidates [list $name $before] }
}
if {![llength $candidates]} {
  puts "no memory meets $limit ns, so none can be pushed below it"
  exit 1
}
lassign [lindex [lsort -real -index 1 $candidates] 0] name before
set path [find_timing_paths -from [read_pins $name] -path_delay max]
# the cells are collected first, since a path's points are stale once a cell on it has been swapped
set cells {}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} { lappend cells $inst }
}
set weakened {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} [$master getName] -> kind strength] || $strength == 1} continue
  set weak [[ord::get_db] findMaster ${kind}_1]
  if {$weak eq "NULL"} continue
  $inst swapMaster $weak
  lappend weakened [$inst getName]
  set after [memory_slack $name]
  if {$after < $limit} {
    puts [format "weakened %s, the driver after %s/dout1: %d cells on its worst path to their weakest, memory slack %.3f to %.3f ns" \
      [join $weakened " "] $name [llength $weakened] $before $after]
    write_db $::env(BAD_DB)
    exit 0
  }
}
puts [format "memory %s stays at %.3f ns with all %d cells of its worst path weakened" $name [memory_slack $name] [llength $weakened]]
exit 1
