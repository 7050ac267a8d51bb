source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] common.tcl]
read_db $stages/3_4_detailed.odb
read_sdc $::env(VPC_SDC)
source $platform/sky130hd/setRC.tcl
set_dont_use {*probe_p_8 *probec_p_8 *lpflow_*}
set block [ord::get_db_block]

# clock gates to the middle of their registers
# the placer draws each gate toward the logic of its enable, up to 650 um from the registers it clocks,
# and the gated branch then starts that far away; each gate is moved to the centre of its registers.
# the macro rows split the core into the south strip, the band and the north strip, and a gate whose
# registers lie on both sides of a row is cloned: the gate goes to the centre of its registers in the
# region that holds most of them, and a copy with the same clock, enable and test enable to the centre
# of each other region's registers. in run r30 one of lane 2's 18 addend registers stood in the south
# strip, so the centre of all 18 fell on the lane's memory, the legalizer put the gate below the memory
# row, and its branch crossed the row twice (646 um leaf, the latest sinks at 4.27 ns)
set band_low 0
set band_high 1e12
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
proc core_region {y} {
  if {$y < $::band_low} { return south }
  if {$y > $::band_high} { return north }
  return band
}
set moved 0
set cloned 0
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach pin [$gclk getITerms] {
    if {[$pin getInst] eq $inst} continue
    set box [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend sinks [core_region $y] [list $pin $x $y]
  }
  if {![dict size $sinks]} continue
  set majority ""
  dict for {region members} $sinks {
    if {$majority eq "" || [llength $members] > [llength [dict get $sinks $majority]]} { set majority $region }
  }
  set regions [concat [list $majority] [lsearch -all -inline -exact -not [dict keys $sinks] $majority]]
  foreach region $regions {
    set sum_x 0
    set sum_y 0
    foreach sink [dict get $sinks $region] {
      lassign $sink pin x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength [dict get $sinks $region]]
    if {$region eq [lindex $regions 0]} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$region"]
      set net [odb::dbNet_create $block "[$gclk getName]_$region"]
      $net setSigType CLOCK
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name eq "GCLK"} {
          [$gate findITerm GCLK] connect $net
        } elseif {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          [$gate findITerm $name] connect [$iterm getNet]
        }
      }
      foreach sink [dict get $sinks $region] {
        set pin [lindex $sink 0]
        $pin disconnect
        $pin connect $net
      }
      incr cloned
      puts "stage cts: [$gate getName] clocks the $count registers of [$inst getName] in the $region"
    }
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $gate setPlacementStatus PLACED
  }
  incr moved
}
puts "stage cts: $cloned clock gates cloned for registers across a macro row"
puts "stage cts: $moved clock gates moved to their registers"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize

source [file join [file dirname [info script]] clock_trunk.tcl]

# clock trees below the gates and the stem, and for fab_clk
# the trunk's taps get no tree of their own: the builder put three levels of clkbuf_16 (1.3 ns at the slow
# corner) under each tap ahead of the gates, and the leaf step below splits the taps' free registers into
# groups instead
# without non-default rules: the double-spaced root nets held up global routing in the channels, which
# disabled the rule on them one by one (GRT-0273) and converged only once all were gone
# the builder's own latency balancing strings up to five clkbuf_16 above the clock gates and the memories
# (2.3 ns at the slow corner) to match the deepest gated branch; it is turned off, and the branches are
# balanced below by delay cells at the early branch roots
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -balance_levels -no_insertion_delay -apply_ndr none \
  -clk_nets [join $tree_nets " "]
repair_clock_nets
legalize

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(VPC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack cts
report_clock_latency

# the memories launch read data on the falling edge, half a cycle before the lane registers capture it,
# so their clock pins are balanced to arrive 0.5 ns ahead of the registers
source [file join [file dirname [info script]] balance_clock.tcl]
settle_leaves $block 250.0 100.0
settle_tree $block
set ::memory_clock_lead 0.5
puts "stage cts: [balance_clocks $block 0.1 12] delay cells balance the branches"
legalize
estimate_parasitics -placement
report_slack cts
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.1
legalize
estimate_parasitics -placement
report_slack cts
report_checks -path_delay max -group_path_count 5 -format end
write_db $stages/4_1_cts.odb
