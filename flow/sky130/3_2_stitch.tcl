source [file join [file dirname [info script]] setup.tcl]
read_db $stages/3_1_global.odb
read_sdc $::env(VPC_SDC)

set block [ord::get_db_block]

# clock domain of every scan flop, as the timer sees it in functional mode
set domain {}
set timer_cell {}
foreach clock {core_clk fab_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      dict set domain [$inst getName] $clock
      dict set timer_cell [$inst getName] $cell
    }
  }
}
set flops {core_clk {} fab_clk {}}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {![dict exists $domain [$inst getName]]} {
    error "scan flop [$inst getName] is clocked by neither core_clk nor fab_clk"
  }
  dict lappend flops [dict get $domain [$inst getName]] $inst
}

# a flop whose data comes from the other clock is a synchronizer's first stage
proc first_stage {inst domain timer_cell} {
  set clock [dict get $domain [$inst getName]]
  set data [get_pins -of_objects [dict get $timer_cell [$inst getName]] -filter "lib_pin_name == D"]
  foreach pin [get_fanin -to $data -startpoints_only -flat] {
    set source [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    if {[dict exists $domain $source] && [dict get $domain $source] ne $clock} {
      return 1
    }
  }
  return 0
}

# order by location: down the west half of the chain's area and up the east half,
# in bands of 40 um that alternate direction, so both ends lie towards the north edge
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
proc snake {insts downward} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set band [expr {int($y / 40.0)}]
    if {$downward} { set band [expr {-$band}] }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}
proc chain_order {insts} {
  set by_x [lmap item [lsort -real -index 0 [lmap inst $insts {list [lindex [location $inst] 0] $inst}]] {lindex $item 1}]
  set half [expr {[llength $by_x] / 2}]
  return [concat [snake [lrange $by_x 0 [expr {$half - 1}]] 1] [snake [lrange $by_x $half end] 0]]
}

# chains 0 to 6 share the core flops in equal slabs from west to east, chain 7 takes the fabric flops
set core_flops [lmap item [lsort -real -index 0 [lmap inst [dict get $flops core_clk] {list [lindex [location $inst] 0] $inst}]] {lindex $item 1}]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$count * $chain / 7}]
  set last [expr {$count * ($chain + 1) / 7 - 1}]
  dict set chains $chain [chain_order [lrange $core_flops $first $last]]
}
dict set chains 7 [chain_order [dict get $flops fab_clk]]

# a chain ends on a flop that reset clears, so scan_out is known once reset is applied,
# and never on a synchronizer's first stage
proc has_reset {inst} {
  return [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
}
proc may_end {inst} {
  global domain timer_cell
  return [expr {[has_reset $inst] && ![first_stage $inst $domain $timer_cell]}]
}
proc distance {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc nearest {insts target} {
  set best ""
  foreach inst $insts {
    if {$best eq "" || [distance $inst $target] < [distance $best $target]} { set best $inst }
  }
  return $best
}

# a core chain without such a flop (a slab of datapath flops only) swaps one of its flops for the nearest
# one of another core chain that has more than one, so the chains keep their lengths
for {set chain 0} {$chain < 7} {incr chain} {
  set insts [dict get $chains $chain]
  if {[llength [lmap inst $insts {expr {[may_end $inst] ? $inst : [continue]}}]]} continue
  set last [lindex $insts end]
  set donor ""
  set taken ""
  for {set other 0} {$other < 7} {incr other} {
    if {$other == $chain} continue
    set eligible [lmap inst [dict get $chains $other] {expr {[may_end $inst] ? $inst : [continue]}}]
    if {[llength $eligible] < 2} continue
    set candidate [nearest $eligible $last]
    if {$taken eq "" || [distance $candidate $last] < [distance $taken $last]} {
      set taken $candidate
      set donor $other
    }
  }
  if {$taken eq ""} { error "chain $chain: no flop with a reset to end on in any core chain" }
  set given [nearest $insts $taken]
  set donor_insts [dict get $chains $donor]
  dict set chains $donor [lreplace $donor_insts [lsearch -exact $donor_insts $taken] [lsearch -exact $donor_insts $taken] $given]
  dict set chains $chain [lreplace $insts [lsearch -exact $insts $given] [lsearch -exact $insts $given] $taken]
  puts "stage stitch: chain $chain takes [$taken getName] from chain $donor for [$given getName]"
}

# stitch: scan_in, Q to SCD along the chain, last Q to scan_out
dict for {chain insts} $chains {
  # the flop that may end the chain nearest to the chain's end is moved there
  set last [nearest [lmap inst $insts {expr {[may_end $inst] ? $inst : [continue]}}] [lindex $insts end]]
  if {$last eq ""} {
    error "chain $chain: no flop with a reset to end on that is not a synchronizer's first stage"
  }
  set index [lsearch -exact $insts $last]
  set insts [concat [lreplace $insts $index $index] [list $last]]
  puts [format "stage stitch: chain %d ends on a reset flop %.0f um from the end of its order" $chain \
    [distance $last [lindex [lreplace $insts end end] end]]]

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $insts {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[llength [$block getNets]]"]
      [$inst findITerm Q] connect $net
    }
  }

  # scan_out is tied low before stitching, through a buffer or straight from the tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [lindex [lmap iterm [[$port getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver ne "" && [string match *buf* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
  } else {
    if {$driver ne ""} { $driver disconnect }
    $port disconnect
    $port connect $net
  }
  puts "stage stitch: chain $chain [dict get $domain [$last getName]] [llength $insts] flops, ends on [$last getName]"
}

# tie cells left without a load
foreach inst [$block getInsts] {
  if {[string match *conb_1 [[$inst getMaster] getName]]} {
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set loaded 1 }
    }
    if {!$loaded} { odb::dbInst_destroy $inst }
  }
}

write_db $stages/3_2_stitch.odb
