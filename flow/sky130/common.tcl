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
