source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]
read_db $stages/3_3_repair.odb
read_sdc $::env(VPC_SDC)
source $platform/sky130hd/setRC.tcl
set_dont_use {*probe_p_8 *probec_p_8 *lpflow_*}

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

insert_spares
clear_channels
detailed_placement
spares_out_of_keepouts
fix_spares $stages/reports/spares.tsv
estimate_parasitics -placement
puts "stage detailed: worst slack [format %.3f [sta::worst_slack -max]] ns after the first legalization"

# two rounds of repair, each legalized
for {set round 1} {$round <= 2} {incr round} {
  repair_long_nets
  repair_timing -setup -skip_last_gasp
  global_connect
  clear_channels
  detailed_placement
  estimate_parasitics -placement
  puts "stage detailed: worst slack [format %.3f [sta::worst_slack -max]] ns after repair round $round"
}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "stage detailed: worst slack [format %.3f [sta::worst_slack -max]] ns, tns [format %.1f [sta::total_negative_slack -max]] ns"

write_db $stages/3_4_detailed.odb
