source [file join [file dirname [info script]] setup.tcl]
read_db $stages/2_2_macros.odb

set block [ord::get_db_block]

# band between the macro rows, and the centre channel of the south row
set band_low 0
set band_high 1e9
set lefts {}
set rights {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set band_low [expr {max($band_low, [ord::dbu_to_microns [$box yMax]])}]
    lappend lefts [ord::dbu_to_microns [$box xMin]]
    lappend rights [ord::dbu_to_microns [$box xMax]]
  } else {
    set band_high [expr {min($band_high, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set lefts [lsort -real $lefts]
set rights [lsort -real $rights]
set centre [expr {([lindex $rights 1] + [lindex $lefts 2]) / 2}]
set halo 10.0
set band_low [expr {$band_low + $halo}]
set band_high [expr {$band_high - $halo}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach port [get_ports $pattern] {
      lappend found [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# symbol streams on the west and east edges, within the band
set_io_pin_constraint -region left:$band_low-$band_high -group -order \
  -pin_names [ports sym_in_valid sym_in_ready sym_in_tone* sym_in_data*]
set_io_pin_constraint -region right:$band_low-$band_high -group -order \
  -pin_names [ports sym_out_valid sym_out_ready sym_out_tone* sym_out_data*]

# clocks and resets at the south centre, the error stream west of them and the ahb port east,
# all at the mouth of the centre channel of the south row
set_io_pin_constraint -region bottom:[expr {$centre - 6}]-[expr {$centre + 6}] -group -order \
  -pin_names [ports core_rst_n core_clk fab_clk fab_rst_n]
set_io_pin_constraint -region bottom:[expr {$centre - 60}]-[expr {$centre - 8}] -group -order \
  -pin_names [ports err_valid err_ready err_data*]
set_io_pin_constraint -region bottom:[expr {$centre + 8}]-[expr {$centre + 110}] -group -order \
  -pin_names [ports ahb_*]

# scan on the north edge
set_io_pin_constraint -region top:[expr {$centre - 30}]-[expr {$centre + 30}] -group -order \
  -pin_names [ports scan_en test_mode scan_in* scan_out*]

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

puts "stage pins: [llength [$block getBTerms]] pins, band [format {%.1f to %.1f} $band_low $band_high] um, south centre [format %.1f $centre] um"

write_db $stages/2_3_pins.odb
