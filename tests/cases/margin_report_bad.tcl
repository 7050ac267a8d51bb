# a copy of the routed database in which the driver of the data net with the most pins is made its
# family's size 1
read_db $::env(MARGIN_DB)
set block [ord::get_db_block]
set best ""
set most 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL}} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || ![regexp {^(sky130_fd_sc_hd__(buf|inv))_([2-9]|1[0-9])$} [[[$driver getInst] getMaster] getName]]} continue
  if {[$net getITermCount] > $most} {
    set most [$net getITermCount]
    set best [list $net $driver]
  }
}
if {$best eq ""} { error "no buffer or inverter drives a data net in $::env(MARGIN_DB)" }
lassign $best net driver
set inst [$driver getInst]
regexp {^(sky130_fd_sc_hd__(buf|inv))_} [[$inst getMaster] getName] -> family
set was [[$inst getMaster] getName]
$inst swapMaster [[ord::get_db] findMaster ${family}_1]
puts "weakened [$inst getName] from $was to ${family}_1, the driver of [$net getName] with $most pins"
write_db $::env(BAD_DB)
