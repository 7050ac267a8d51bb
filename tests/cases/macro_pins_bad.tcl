# a routed database with one fault that scripts/macro_pins.tcl must report:
# the driver of the memory input with the slowest transition is made the weakest cell of its kind, which keeps
# its pins and its wires
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PLATFORM)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(MACRO_DB)
read_sdc $::env(SDC)
read_spef $::env(MACRO_SPEF)
set block [ord::get_db_block]

# memory inputs, slowest first
# every buffer at a memory edge drives 12 um of wire, so weakening just any of them leaves the pin in limits
set inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match clk* [[$iterm getMTerm] getName]]} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    lappend inputs [list $iterm [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
  }
}

foreach entry [lsort -real -decreasing -index 1 $inputs] {
  lassign $entry iterm slew
  foreach driver [[$iterm getNet] getITerms] {
    if {![$driver isOutputSignal]} continue
    set master [[$driver getInst] getMaster]
    if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} [$master getName] -> kind strength] || $strength == 1} continue
    set weak [[ord::get_db] findMaster ${kind}_1]
    if {$weak eq "NULL"} continue
    [$driver getInst] swapMaster $weak
    set pins {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
        lappend pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    puts [format "weakened %s from %s to %s at %.3f ns, the driver of %s" [[$driver getInst] getName] \
      [$master getName] [$weak getName] $slew [join $pins " "]]
    write_db $::env(BAD_DB)
    exit 0
  }
}
puts "no memory input has a driver with a weaker variant"
exit 1
