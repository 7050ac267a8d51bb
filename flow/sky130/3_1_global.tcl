source [file join [file dirname [info script]] setup.tcl]
read_db $stages/2_6_pdn.odb
read_sdc $::env(VPC_SDC)
source $platform/sky130hd/setRC.tcl
set_dont_use {*probe_p_8 *probec_p_8 *lpflow_*}

set block [ord::get_db_block]

# port buffers, so the long nets from the pins are driven from the edge
buffer_ports

global_placement -density 0.6 -pad_left 1 -pad_right 1

global_connect
estimate_parasitics -placement
puts "stage global: worst slack [format %.3f [sta::worst_slack -max]] ns, tns [format %.1f [sta::total_negative_slack -max]] ns before repair"

write_db $stages/3_1_global.odb
