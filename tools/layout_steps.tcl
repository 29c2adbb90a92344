# layout steps that use the router's own commands and options
# The stages in flow/ source this file and call these procs, so that they keep to OpenROAD's
# commands. Each proc runs one step exactly as the stages ran it before.

proc build_clock_tree {buffers root_buffer max_skew {leaf_slew {}}} {
  if {$leaf_slew eq ""} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew
  } else {
    clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew -max_slew $leaf_slew
  }
}

proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

proc repair_setup_on_global_route {margin} {
  repair_timing -setup -setup_margin $margin -few_cells
}

proc repair_hold_misses {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

proc route_detailed {drc_report top_layer} {
  detailed_route -output_drc $drc_report -top_routing_layer $top_layer
}

proc repair_on_extracted_wires {setup_margin hold_margin rules top_layer} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -repair_args {-few_cells} -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -top_routing_layer $top_layer]
}

proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# stored in the design, so that later stages keep it
proc give_slack_to_area {power_weight} {
  set_opt_config -spend_slack 1
  if {$power_weight > 0} {
    set_opt_config -area_per_power $power_weight
  }
}
