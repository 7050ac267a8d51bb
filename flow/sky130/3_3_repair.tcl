source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] common.tcl]
read_db $stages/3_2_stitch.odb
read_sdc $::env(VPC_SDC)
source $platform/sky130hd/setRC.tcl
set_dont_use {*probe_p_8 *probec_p_8 *lpflow_*}

set block [ord::get_db_block]
estimate_parasitics -placement


# scan_en and test_mode are held by case analysis, so buffer_ports passed them over
foreach name {scan_en test_mode} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  insert_buffer -net $name -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name ${name}_port_buffer \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [expr {[$box yCenter] - 20000}]]]
}

# revision ties keep their cells and names, so that a metal change can rewire each bit
foreach inst [$block getInsts] {
  if {![regexp {^u_regs/u_revision\.g_bit\\?\[[0-7]\\?\]\.u_tie$} [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
  }
}

# one tie cell beside each load
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sky130_fd_sc_hd__conb_1/LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sky130_fd_sc_hd__conb_1/HI] 0]

# the scan enable and reset bypass nets switch in shift, so they are repaired with the case analysis lifted
unset_case_analysis [get_ports {scan_en test_mode}]
repair_long_nets
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "stage repair: after repair_design worst slack [format %.3f [sta::worst_slack -max]] ns, tns [format %.1f [sta::total_negative_slack -max]] ns"

repair_timing -setup -skip_last_gasp
global_connect
puts "stage repair: after repair_timing worst slack [format %.3f [sta::worst_slack -max]] ns, tns [format %.1f [sta::total_negative_slack -max]] ns"

write_db $stages/3_3_repair.odb
