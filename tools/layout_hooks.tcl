# Layout tool settings by stage

# Clock tree
# Bound the skew that the tree builder may spend on timing, and let it copy
# clock gates out to their flops, so that a gate is clocked little ahead of
# its registers.
set ::hook_clock_tree_options {-max_skew 30 -clone_clock_gates}

# Repair on global routes
# The core has room, so area is priced low against period, and the repair
# goes on closing the ends within reach when the worst one stays open.
proc hook_global_route_repair {} {
  set_opt_config -area_per_period 20 -close_reachable 1
}

# Repair on the detailed routes
# Repair setup and hold on extracted wires, route the changes and extract
# again, and take back a round that loses. scan_en is free for the hold
# rounds, as in the earlier stages.
proc hook_routed_repair {rules} {
  unset_case_analysis [get_ports scan_en]
  repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin 5 -extract_args [list -ext_model_file $rules]
  set_case_analysis 0 [get_ports scan_en]
}
