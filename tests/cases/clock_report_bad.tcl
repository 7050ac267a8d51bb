# a clock-tree database with two faults that scripts/clock_report.tcl must report:
# a lane flop and a memory's clk1 pin cut from the tree
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match u_lane* [$inst getName]] && [string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
[$flop findITerm CLK] disconnect
puts "cut [$flop getName]/CLK"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
[$macro findITerm clk1] disconnect
puts "cut [$macro getName]/clk1"

write_db $::env(BAD_DB)
