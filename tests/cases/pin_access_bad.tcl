# the ECO's pin access check must stop on a cell whose pins have no access point: a buf_4 is placed and
# fixed inside a memory, where the memory's obstructions cover its pins, so moving it by sites cannot help
set ::stages $::env(PIN_ACCESS_WORK)
file mkdir $::stages/logs
set flow [file join [file dirname [info script]] .. .. flow sky130]
source $flow/common.tcl
source $flow/eco_common.tcl
read_db $::env(PIN_ACCESS_SOURCE)
set block [ord::get_db_block]
set memory [$block findInst u_lane1/u_ram_even.u_sram]
set box [$memory getBBox]
set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] pin_access_bad]
$inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
$inst setPlacementStatus FIRM
foreach pin {A X} {
  [$inst findITerm $pin] connect [odb::dbNet_create $block pin_access_bad_$pin]
}
if {[catch {check_pin_access bad [list $inst]} message]} {
  puts "pin access check stopped: $message"
  exit 0
}
puts "pin access check passed a cell inside a memory"
exit 1
