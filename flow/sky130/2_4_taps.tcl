source [file join [file dirname [info script]] setup.tcl]
read_db $stages/2_3_pins.odb

# rows are cut 10 um around every macro, and rows left shorter than the 14 um tap distance go,
# so no cell can sit beside a macro without a tap
tapcell -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -distance 14 \
  -halo_width_x 10 -halo_width_y 10 -row_min_width 14

set block [ord::get_db_block]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__tapvpwrvgnd_1"} { incr taps }
}
puts "stage taps: $taps taps in [llength [$block getRows]] rows"

write_db $stages/2_4_taps.odb
