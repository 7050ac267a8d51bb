proc legalize {} {
  detailed_placement
  global_connect
}

proc report_slack {stage} {
  puts [format "stage %s: setup wns %.3f ns tns %.1f ns, hold wns %.3f ns" $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# routing layers and their adjustments, the same in every routing stage
# met1 is mostly taken by the cell rails and pins, and met2 by pin access
proc routing_layers {} {
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.1
  set_global_routing_layer_adjustment met4 0.1
}

# long nets (plan, "Long nets and antennas"): at the slow corner a buf_4 drives about 0.11 pF to a 0.5 ns
# transition, a third of the 1.5 ns limit, and 0.11 pF is about 500 um of met2 or met3 with its pins;
# every longer net is split, and slew and capacitance are repaired with 20% left for the coupling and
# the diodes that routing adds
set ::max_wire_um 500
proc repair_long_nets {} {
  repair_design -max_wire_length $::max_wire_um -slew_margin 20 -cap_margin 20
}

# hold margin of the ECO on the sign-off's extraction (plan, "Hold")
set ::eco_hold_margin 0.03
