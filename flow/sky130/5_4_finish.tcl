source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_db $stages/5_3_eco.odb
source $platform/sky130hd/setRC.tcl
set_thread_count 12

routing_layers

# antennas left by detailed routing (eco_common.tcl, repair_antenna_rounds)
repair_antenna_rounds finish ""

# the touch-up (5_5_touchup.tcl) reads this database, places the filler cells and writes final.odb
write_db $stages/5_4_finish.odb
