# openroad -exit scripts/check_floorplan.tcl, with FLOORPLAN_DB, PLACED_DB, PLATFORM and SDC set
set floorplan_db $::env(FLOORPLAN_DB)
set placed_db $::env(PLACED_DB)
set platform $::env(PLATFORM)

set failures 0
set section_start 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  global failures section_start
  if {$failures == $section_start} {
    puts "ok   $message"
  }
  set section_start $failures
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# utilization of the synthesized netlist in the floorplan's core, within half a point of 45%
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [[$floorplan getTech] getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilization - 45.0) > 0.5} {
  fail "utilization at floorplan [format %.2f $utilization]%, not 45 +/- 0.5%"
}
pass "utilization at floorplan [format %.2f $utilization]%"

# placed design, timed in functional mode at the slow corner
set sram $platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty ${sram}_TT_1p8V_25C.lib
read_db $placed_db
read_sdc $::env(SDC)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline: exactly 3:2, long side east-west, core 10 um inside the die (rows snap by less than a row)
if {2 * [$die dx] != 3 * [$die dy]} {
  fail "die [um [$die dx]] x [um [$die dy]] um is not 3:2 with the long side east-west"
}
foreach {side margin} [list west [expr {[$core xMin] - [$die xMin]}] south [expr {[$core yMin] - [$die yMin]}] \
    east [expr {[$die xMax] - [$core xMax]}] north [expr {[$die yMax] - [$core yMax]}]] {
  if {[um $margin] < 10.0 || [um $margin] > 12.72} {
    fail "core margin on the $side is [um $margin] um, not 10 um"
  }
}
pass "die [um [$die dx]] x [um [$die dy]] um, 3:2, core 10 um inside"


# macros: two rows of four, lane j's even memory R0 in the south row and its odd memory MX in the north row,
# column j from the west, firm, on the manufacturing grid and inside the core
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_lane([0-3])/u_ram_(even|odd)\M} [$inst getName] -> lane parity]} {
    fail "macro [$inst getName] belongs to no lane"
    continue
  }
  dict set macros $lane $parity $inst
}
set grid 5
foreach lane {0 1 2 3} {
  foreach {parity orient} {even R0 odd MX} {
    if {![dict exists $macros $lane $parity]} {
      fail "lane $lane has no $parity memory"
      continue
    }
    set inst [dict get $macros $lane $parity]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      fail "[$inst getName] is [$inst getOrient], not $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "[$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "[$inst getName] is not inside the core"
    }
    set left($lane,$parity) [$box xMin]
    set bottom($lane,$parity) [$box yMin]
    set top($lane,$parity) [$box yMax]
    set right($lane) [$box xMax]
  }
}
if {[dict size $macros] == 4} {
  foreach lane {0 1 2 3} {
    if {$left($lane,even) != $left($lane,odd)} {
      fail "lane $lane's memories are not in one column"
    }
    if {$top($lane,even) >= $bottom($lane,odd)} {
      fail "lane $lane's even memory is not south of its odd memory"
    }
    if {$lane > 0 && $left($lane,even) <= $left([expr {$lane - 1}],even)} {
      fail "lane $lane's column is not east of lane [expr {$lane - 1}]'s"
    }
  }
}
pass "macro rows, orientations and columns checked"

# keep-outs: a hard blockage over every macro and its 10 um halo, no cell or row inside a halo,
# soft blockages over the inner channels, and no cell in the edge channels
set halo 10000
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  lappend [expr {[$blockage isSoft] ? "soft" : "hard"}] [$blockage getBBox]
}
proc covers {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} { return 1 }
  }
  return 0
}
set keepouts {}
dict for {lane parities} $macros {
  dict for {parity inst} $parities {
    set box [$inst getBBox]
    set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lappend keepouts $keepout
    if {![covers $hard {*}$keepout]} {
      fail "no hard blockage covers [$inst getName] and its halo"
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      incr intruders
      if {$intruders <= 5} { fail "[$inst getName] lies inside a macro halo" }
      if {$intruders == 6} { fail "more cells lie inside macro halos" }
    }
  }
}
set crossing_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      incr crossing_rows
      if {$crossing_rows <= 5} { fail "row [$row getName] runs into a macro halo" }
      if {$crossing_rows == 6} { fail "more rows run into macro halos" }
    }
  }
}
if {[dict size $macros] == 4} {
  foreach parity {even odd} {
    for {set lane 0} {$lane < 3} {incr lane} {
      set x1 [expr {$right($lane) + $halo}]
      set x2 [expr {$left([expr {$lane + 1}],$parity) - $halo}]
      if {![covers $soft $x1 $bottom($lane,$parity) $x2 $top($lane,$parity)]} {
        fail "no soft blockage over the $parity row's channel east of lane $lane"
      }
    }
    if {![covers $hard [$core xMin] $bottom(0,$parity) $left(0,$parity) $top(0,$parity)] ||
        ![covers $hard $right(3) $bottom(3,$parity) [$core xMax] $top(3,$parity)]} {
      fail "the $parity row's edge channels are not blocked"
    }
  }
}
pass "halos, channel blockages and rows checked"

# lanes: in order from west to east, and the read address pins of each memory driven from registers of its
# own lane, so synthesis has not merged the four copies of the address register into one
set medians {}
foreach lane {0 1 2 3} {
  set xs {}
  foreach inst [$block getInsts] {
    if {[string match u_lane$lane/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend xs [lindex [$inst getLocation] 0]
    }
  }
  if {![llength $xs]} {
    fail "lane $lane has no cells"
    lappend medians 0
    continue
  }
  lappend medians [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
}
foreach lane {1 2 3} {
  if {[lindex $medians $lane] <= [lindex $medians [expr {$lane - 1}]]} {
    fail "lane $lane lies west of lane [expr {$lane - 1}]"
  }
}
foreach cell [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp {^u_lane([0-3])/} [$inst getName] -> lane]} continue
  set address [get_pins -of_objects $cell -filter "lib_pin_name =~ addr1*"]
  set sources 0
  foreach pin [get_fanin -to $address -startpoints_only -flat] {
    set source [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![string match u_lane$lane/* [$source getName]]} {
      fail "[$inst getName] takes its read address from [$source getName], not a register of lane $lane"
    }
    incr sources
  }
  if {!$sources} {
    fail "[$inst getName] has no read address register"
  }
}
pass "lane order and per-lane address registers checked"

# pins by edge: symbol streams west and east within the band, error stream, ahb port, clocks and resets
# on the south edge at the centre channel, scan on the north edge
set band_low [expr {$top(0,even) + $halo}]
set band_high [expr {$bottom(0,odd) - $halo}]
set centre [expr {($right(1) + $left(2,even)) / 2}]
proc pin_box {block name} {
  return [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [pin_box $block $name]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch -glob $name {
    sym_in_* { set wanted [expr {[$box xMin] == [$die xMin] && $y > $band_low && $y < $band_high}] }
    sym_out_* { set wanted [expr {[$box xMax] == [$die xMax] && $y > $band_low && $y < $band_high}] }
    err_* - ahb_* { set wanted [expr {[$box yMin] == [$die yMin] && abs($x - $centre) < 150000}] }
    core_clk - fab_clk - core_rst_n - fab_rst_n { set wanted [expr {[$box yMin] == [$die yMin] && abs($x - $centre) < 20000}] }
    scan_* - test_mode { set wanted [expr {[$box yMax] == [$die yMax]}] }
    default { set wanted 0 }
  }
  if {!$wanted} {
    fail "pin $name at [um $x] [um $y] um is not where its group belongs"
  }
}
pass "pin sides checked"

# scan: eight chains from scan_in to scan_out, chains 0 to 6 on core_clk within one flop of each other,
# chain 7 on fab_clk, every scan flop but the spares on exactly one chain, none ending on a synchronizer's first stage
set domain {}
set timer_cell {}
foreach clock {core_clk fab_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    dict set domain [$inst getName] $clock
    dict set timer_cell [$inst getName] $cell
  }
}
proc next_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
  }
  return $found
}
# spare scan flops stay out of the chains (plan, Spare cells)
set scan_flops 0
set spare_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[regexp {^spare_g[0-9]+_} [$inst getName]]} {
    lappend spare_flops [$inst getName]
  } else {
    incr scan_flops
  }
}
set stitched {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set loads [next_loads [$bterm getNet]]
  set members {}
  set end ""
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
    set inst [lindex $loads 0 1]
    if {[dict exists $stitched [$inst getName]]} {
      fail "chain $chain runs into [$inst getName] a second time"
      break
    }
    dict set stitched [$inst getName] $chain
    lappend members $inst
    set q [[$inst findITerm Q] getNet]
    set loads [expr {$q eq "NULL" ? {} : [next_loads $q]}]
  }
  if {$loads ne [list [list port "scan_out\[$chain\]"]]} {
    fail "chain $chain does not end on scan_out\[$chain\] after [llength $members] flops"
    continue
  }
  set wanted [expr {$chain == 7 ? "fab_clk" : "core_clk"}]
  foreach inst $members {
    if {![dict exists $domain [$inst getName]] || [dict get $domain [$inst getName]] ne $wanted} {
      fail "chain $chain holds [$inst getName], which is not clocked by $wanted"
      break
    }
  }
  set last [lindex $members end]
  if {$last ne "" && [dict exists $timer_cell [$last getName]]} {
    set data [get_pins -of_objects [dict get $timer_cell [$last getName]] -filter "lib_pin_name == D"]
    foreach pin [get_fanin -to $data -startpoints_only -flat] {
      set source [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
      if {[dict exists $domain $source] && [dict get $domain $source] ne $wanted} {
        fail "chain $chain ends on [$last getName], the first stage of a synchronizer"
        break
      }
    }
  }
  if {$chain < 7} { lappend lengths [llength $members] }
  puts "     chain $chain: [llength $members] flops on $wanted"
}
foreach name $spare_flops {
  if {[dict exists $stitched $name]} {
    fail "spare $name is on chain [dict get $stitched $name]"
    dict unset stitched $name
  }
}
if {[dict size $stitched] != $scan_flops} {
  fail "[dict size $stitched] of $scan_flops scan flops are on a chain"
}
puts "     [llength $spare_flops] spare scan flops outside the chains"
if {[llength $lengths] == 7 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "core chains are not balanced: $lengths"
}
pass "scan chains checked"

# routing layers: the platform copy differs from the kit only in MAX_ROUTING_LAYER met4,
# no signal pin lies above met4, and the supply grid tops out on met5
set kit_config [split [exec cat $::env(FLOW_HOME)/platforms/sky130hd/config.mk] \n]
set flow_config [split [exec cat $platform/sky130hd/config.mk] \n]
set changed [lmap line $flow_config {expr {$line in $kit_config ? [continue] : $line}}]
if {$changed ne [list {export MAX_ROUTING_LAYER ?= met4}] || [llength $kit_config] != [llength $flow_config]} {
  fail "the platform copy differs from the kit in more than MAX_ROUTING_LAYER met4: $changed"
}
set tech [[ord::get_db] getTech]
set met4 [[$tech findLayer met4] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $met4} {
        fail "pin [$bterm getName] lies on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach name {VDD VSS} {
  set highest ""
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {$highest eq "" || [$layer getRoutingLevel] > [$highest getRoutingLevel]} { set highest $layer }
    }
  }
  if {$highest eq "" || [$highest getName] ne "met5"} {
    fail "the $name grid does not top out on met5"
  }
}
pass "routing layers checked"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
