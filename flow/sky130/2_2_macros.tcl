source [file join [file dirname [info script]] setup.tcl]
read_db $stages/2_1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# lane j owns column j, with its even-tone memory in the south row and its odd-tone memory in the north row
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_lane([0-3])/u_ram_(even|odd)\M} [$inst getName] -> lane parity]} {
    error "macro [$inst getName] belongs to no lane"
  }
  dict set macros $lane $parity $inst
}
foreach lane {0 1 2 3} {
  foreach parity {even odd} {
    if {![dict exists $macros $lane $parity]} {
      error "lane $lane has no $parity memory"
    }
  }
}
set master [[dict get $macros 0 even] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# columns: 15 um edge channels, the rest of the width shared by the three inner channels
set halo 10.0
set edge_channel 15.0
set inner_channel [expr {($core_right - $core_left - 2 * $edge_channel - 4 * $macro_width) / 3}]

# rows: the band between them is 400 um tall and the strips outside share the rest
# each row's top edge sits 0.8 um above a multiple of 6.9 um, where the read pins route well
set band 400.0
set strip [expr {($core_top - $core_bottom - 2 * $macro_height - $band) / 2}]
proc snap_top {top} {
  return [expr {6.9 * round(($top - 0.8) / 6.9) + 0.8}]
}
set south_top [snap_top [expr {$core_bottom + $strip + $macro_height}]]
set north_top [snap_top [expr {$south_top + $band + $macro_height}]]
set south_bottom [expr {$south_top - $macro_height}]
set north_bottom [expr {$north_top - $macro_height}]

# south row R0 and north row MX, so that every read port faces the band
foreach lane {0 1 2 3} {
  set left [expr {0.46 * round(($core_left + $edge_channel + $lane * ($macro_width + $inner_channel)) / 0.46)}]
  place_macro -macro_name [[dict get $macros $lane even] getName] -location [list $left $south_bottom] -orientation R0 -exact
  place_macro -macro_name [[dict get $macros $lane odd] getName] -location [list $left $north_bottom] -orientation MX -exact
  dict set columns $lane [list $left [expr {$left + $macro_width}]]
}

# keep-outs
foreach lane {0 1 2 3} {
  foreach parity {even odd} {
    set box [[dict get $macros $lane $parity] getBBox]
    create_blockage -region [list \
      [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
  }
}

# edge channels carry routing only
foreach {bottom top} [list $south_bottom $south_top $north_bottom $north_top] {
  set low [expr {$bottom - $halo}]
  set high [expr {$top + $halo}]
  create_blockage -region [list $core_left $low [lindex [dict get $columns 0] 0] $high]
  create_blockage -region [list [lindex [dict get $columns 3] 1] $low $core_right $high]
}

# inner channels and their mouths
# soft blockages keep the global placer out, so the mouths stay open for routing and only buffers land there
set mouth 20.0
foreach {bottom top} [list $south_bottom $south_top $north_bottom $north_top] {
  foreach lane {0 1 2} {
    create_blockage -soft -region [list \
      [expr {[lindex [dict get $columns $lane] 1] + $halo}] [expr {$bottom - $halo - $mouth}] \
      [expr {[lindex [dict get $columns [expr {$lane + 1}]] 0] - $halo}] [expr {$top + $halo + $mouth}]]
  }
}

foreach lane {0 1 2 3} {
  foreach parity {even odd} {
    set inst [dict get $macros $lane $parity]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts "stage macros: [$inst getName] [$inst getOrient] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
  }
}
puts "stage macros: inner channels [format %.2f $inner_channel] um, band [format %.2f [expr {$north_bottom - $south_top}]] um, strips [format %.2f [expr {$south_bottom - $core_bottom}]] and [format %.2f [expr {$core_top - $north_top}]] um"

write_db $stages/2_2_macros.odb
