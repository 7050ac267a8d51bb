# openroad -exit scripts/spare_report.tcl, with SPARE_DB, SPARE_RECORD (the placement stage's spares.tsv),
# RTL (vpc_regs.sv, for the revision value) and REPORT_DIR set, and SPARE_USED (an ECO's spares_used.tsv)
# for a database that a metal-only change has made
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc give_up {message} {
  fail $message
  puts "spare_report: $::failures failures"
  exit 1
}

# names as the ECO lists them, and the loads of a net
proc plain {name} { return [string map {\\ ""} $name] }
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

foreach name {SPARE_DB SPARE_RECORD RTL REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
  if {$name ne "REPORT_DIR" && ![file readable $::env($name)]} { give_up "$::env($name) is not readable" }
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set flow_scripts [file normalize [file join [file dirname [info script]] .. flow sky130]]
source $flow_scripts/common.tcl
source $flow_scripts/spares.tcl
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# record of the placement stage
set channel [open $::env(SPARE_RECORD)]
set lines [split [string trim [read $channel]] \n]
close $channel
if {[lindex $lines 0] ne "name\tmaster\tx\ty\torient\tgroup\tregion"} { give_up "the record's header is not the placement stage's" }
set record {}
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  if {[llength $fields] != 7} { give_up "record line \"$line\" does not have 7 fields" }
  dict set record [lindex $fields 0] $fields
}
if {![dict size $record]} { give_up "the record lists no spare" }

# spares that a metal-only change used, by its own list
set used {}
set used_list [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
if {$used_list ne ""} {
  if {![file readable $used_list]} { give_up "$used_list is not readable" }
  set channel [open $used_list]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $lines 0] ne "name\tmaster\tgroup\tuse\toutput"} { give_up "the header of $used_list is not an ECO's list of used spares" }
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 5} { give_up "used spare line \"$line\" does not have 5 fields" }
    set name [lindex $fields 0]
    if {![regexp {^spare_g[0-9]+_} $name]} { give_up "$name in $used_list is not a spare" }
    if {[dict exists $used $name]} { fail "$name is listed twice in $used_list" }
    dict set used $name $fields
  }
}

# spares of the database against the record
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g[0-9]+_} [$inst getName]]} { dict set spares [$inst getName] $inst }
}
set moved 0
dict for {name fields} $record {
  lassign $fields name master x y orient group region
  if {![dict exists $spares $name]} {
    fail "$name of the record is not in the database"
    continue
  }
  set inst [dict get $spares $name]
  if {[[$inst getMaster] getName] ne $master} { fail "$name is [[$inst getMaster] getName], recorded as $master" }
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
    fail "$name stands at [ord::dbu_to_microns $now_x] [ord::dbu_to_microns $now_y] [$inst getOrient], recorded at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient"
    incr moved
  }
}
# no spare in a channel, an edge strip or a memory halo: the placement's keepouts, the soft blockages at the
# channel mouths among them, and 12 um round each memory (flow/sky130/spares.tcl)
set keepouts [spare_keepouts]
set in_keepout 0
dict for {name inst} $spares {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[spare_in_keepout $x $y $keepouts]} {
    fail "$name stands in a channel, an edge strip or a memory halo at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    incr in_keepout
  }
}
puts "spares: $in_keepout in a channel, an edge strip or a memory halo"
dict for {name inst} $spares {
  if {![dict exists $record $name]} { fail "$name is in the database and not in the record" }
}

# share of the standard cells, fill and taps aside
set cell_count 0
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(fill|tapvpwrvgnd|decap)} [$master getName]]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $spares [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
}
puts [format "spares: %d of %d cells (%.2f%%), %.0f of %.0f um2 of cell area (%.2f%%), fill and taps aside" \
  [dict size $spares] $cell_count [expr {100.0 * [dict size $spares] / $cell_count}] $spare_area $cell_area \
  [expr {100.0 * $spare_area / $cell_area}]]

# by kind and by region
set kinds {}
set regions {}
dict for {name fields} $record {
  lassign $fields name master x y orient group region
  dict incr kinds [regsub {^sky130_fd_sc_hd__} $master {}]
  dict incr regions $region
}
puts "spares: [dict size $record] cells in [llength [lsort -unique [lmap {name fields} $record {lindex $fields 5}]]] groups, ties included"
foreach kind [lsort [dict keys $kinds]] { puts [format "  kind %-10s %4d" $kind [dict get $kinds $kind]] }
foreach region [lsort [dict keys $regions]] { puts [format "  region %-10s %4d" $region [dict get $regions $region]] }

# inputs: every one on a tie net, every flop clocked from a free core_clk leaf, outputs free
set core_net [[$block findBTerm core_clk] getNet]
set leaves {}
set open_inputs 0
dict for {name inst} $spares {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin [$iterm getMTerm]
    if {[$pin getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin_name [$pin getName]
    if {[$pin getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && ![string match *conb_1 $master] && ![dict exists $used $name]} {
        fail "output $name/$pin_name drives [$net getName]"
      }
      continue
    }
    if {$net eq "NULL"} {
      fail "input $name/$pin_name is open"
      incr open_inputs
      continue
    }
    if {$pin_name eq "CLK"} {
      dict set leaves $name $net
      continue
    }
    if {[dict exists $used $name]} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match *conb_1 [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} { fail "input $name/$pin_name is on [$net getName], which no tie cell drives" }
  }
}

# a free leaf: up the tree to the core_clk port through buffers and inverters only
set flops 0
dict for {name net} $leaves {
  incr flops
  set path {}
  set current $net
  set free 0
  for {set level 0} {$level < 30} {incr level} {
    if {$current eq $core_net} { set free 1; break }
    set driver ""
    foreach other [$current getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf|dlygate|dlymetal)} $cell]} { lappend path $cell; break }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set current [$input getNet]
  }
  if {!$free} { fail "flop $name is clocked from [$net getName], not a free core_clk leaf ([join $path ,])" }
}
puts "spares: $flops flops on free core_clk leaves checked, $open_inputs open inputs"
if {$used_list eq ""} {
  puts "spares: with every data and scan input tied and every output free, no spare flop is in a scan chain"
} else {
  puts "spares: with every data and scan input tied and every output free on the free spares, none of their flops is in a scan chain"
}

# each used spare by name, with its use and its connections
dict for {name fields} $used {
  lassign $fields name master group use output
  if {![dict exists $spares $name]} {
    fail "used spare $name is not in the database"
    continue
  }
  set inst [dict get $spares $name]
  if {[[$inst getMaster] getName] ne $master} { fail "used spare $name is [[$inst getMaster] getName], listed as $master" }
  if {![string match ${group}_* $name]} { fail "used spare $name is listed in group $group" }
  set pins {}
  set driven 0
  foreach iterm [$inst getITerms] {
    set pin [$iterm getMTerm]
    if {[$pin getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend pins "[$pin getName] open"
      continue
    }
    if {[$pin getIoType] ne "OUTPUT"} {
      lappend pins "[$pin getName] [plain [$net getName]]"
      continue
    }
    set driven [load_count $net]
    lappend pins "[$pin getName] [plain [$net getName]] with $driven loads"
    if {[plain [$net getName]] ne $output} { fail "used spare $name drives [plain [$net getName]], listed as $output" }
  }
  if {!$driven} { fail "used spare $name drives nothing" }
  puts "spares used: $name [regsub {^sky130_fd_sc_hd__} $master {}] for $use, [join $pins {, }]"
}
if {$used_list ne ""} {
  set count 0
  set free 0
  dict for {name inst} $spares {
    if {[string match *conb_1 [[$inst getMaster] getName]]} continue
    incr count
    if {![dict exists $used $name]} { incr free }
  }
  puts "spares used: [dict size $used] listed in $used_list, $free of $count spares free and checked as before"
}

# revision ties under their names, with the value that the RTL sets
set channel [open $::env(RTL)]
set rtl [read $channel]
close $channel
if {![regexp {vpc_revision\s*#\(\s*\.VALUE\s*\(\s*8'h([0-9a-fA-F]{2})\s*\)} $rtl -> value]} { give_up "no revision value in $::env(RTL)" }
set value [expr {"0x$value"}]
for {set bit 0} {$bit < 8} {incr bit} {
  set name "u_regs/u_revision.g_bit\[$bit\].u_tie"
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} {
    fail "revision bit $bit: $name is not in the database"
    continue
  }
  if {![string match *conb_1 [[$inst getMaster] getName]]} { fail "revision bit $bit: $name is [[$inst getMaster] getName]" }
  set want [expr {($value >> $bit) & 1 ? "HI" : "LO"}]
  set outputs {}
  set loads 0
  foreach output {HI LO} {
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL" || ![load_count $net]} continue
    lappend outputs $output
    incr loads [load_count $net]
  }
  if {![llength $outputs]} {
    fail "revision bit $bit: $name/$want drives nothing"
  } elseif {[llength $outputs] > 1} {
    fail "revision bit $bit: $name drives loads from both outputs"
  } elseif {$outputs ne $want} {
    fail "revision bit $bit: $name drives from $outputs, and VALUE 8'h[format %02x $value] in [file tail $::env(RTL)] needs $want"
  } elseif {$loads != 1} {
    fail "revision bit $bit: $name/$want has $loads loads, not one"
  }
  puts "revision bit $bit: $name [expr {[llength $outputs] ? [join $outputs { and }] : $want}], $loads loads"
}

# reach: the farthest logic cell from a spare of each kind, measured by scripts/spare_reach.py
# a cell whose outputs drive nothing is no target: the clock tree's dummy loads (clkload*, inverters on a
# leaf net) are such cells, and in run r36 one in the south stem stood 2.8 um beyond the a21oi_2 reach
set channel [open $report_dir/spare_logic.tsv w]
foreach inst [$block getInsts] {
  if {![spare_logic_cell $inst]} continue
  set drives 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set drives 1 }
  }
  if {!$drives} continue
  set box [$inst getBBox]
  puts $channel "[$inst getName]\t[expr {([$box xMin] + [$box xMax]) / 2}]\t[expr {([$box yMin] + [$box yMax]) / 2}]"
}
close $channel
set channel [open $report_dir/spare_cells.tsv w]
dict for {name inst} $spares {
  if {[string match *conb_1 [[$inst getMaster] getName]] || [dict exists $used $name]} continue
  set box [$inst getBBox]
  puts $channel "[regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]\t[expr {([$box xMin] + [$box xMax]) / 2}]\t[expr {([$box yMin] + [$box yMax]) / 2}]"
}
close $channel

# router access on every signal pin of every spare
# pin_access serves only pins on a net, so each free spare pin gets a net of its own in this session, which
# writes nothing back, and the spare's do-not-touch mark is lifted for it
set probes 0
dict for {name inst} $spares {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
    $inst setDoNotTouch 0
    $iterm connect [odb::dbNet_create $block spare_probe_[incr probes]]
  }
}
routing_layers
pin_access
set no_access 0
dict for {name inst} $spares {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {![llength [$iterm getPrefAccessPoints]]} {
      fail "$name/[[$iterm getMTerm] getName] has no access point"
      incr no_access
    }
  }
}
puts "spares: [dict size $spares] cells, $moved moved, $no_access pins without an access point"

puts "spare_report: $failures failures"
exit [expr {$failures > 0}]
