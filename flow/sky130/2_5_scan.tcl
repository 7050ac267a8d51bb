source [file join [file dirname [info script]] setup.tcl]
read_db $stages/2_4_taps.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# the replacement keeps the instance name and every net, and adds the scan mux pins
proc replace_master {block inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}

# mux-d scan twin of each flop, same drive where the library has it
set replaced {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} [[$inst getMaster] getName] -> kind drive]} continue
  set master [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
  if {$master eq "NULL"} {
    set master [$db findMaster sky130_fd_sc_hd__s${kind}_1]
  }
  if {$master eq "NULL"} {
    error "no scan flop for [$inst getName] ([[$inst getMaster] getName])"
  }
  set twin [replace_master $block $inst $master]
  [$twin findITerm SCE] connect $scan_enable
  dict incr replaced [$master getName]
}

set total 0
dict for {master count} $replaced {
  puts "stage scan: $count $master"
  incr total $count
}
puts "stage scan: $total flops replaced, scan inputs stitched after global placement"

write_db $stages/2_5_scan.odb
