# steps that use the router's own commands and options, called by the layout scripts under these names

# the core tree, with the router's limits on the tree's own skew and on the slew at the sinks
proc build_clock_tree {root_buffer buffers skew cluster_size cluster_diameter sink_slew} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $skew \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter -max_sink_slew $sink_slew
}

# evens out a built tree
proc even_clock_tree {} {
  repair_clock_tree
}

# slew and load repair that also buffers the nets of ports under case analysis
proc repair_design_with_case_ports {} {
  repair_design -case_ports
}

# a routed tree evened out again where its wires left sinks over the slew limit, with the changed clock nets
# routed and extracted again
proc even_routed_clock_tree {max_slew extraction_rules route_args} {
  repair_clock_tree -max_slew $max_slew -extract_args "-ext_model_file $extraction_rules" -route_args $route_args
}

# extracted parasitics of the routed wires, handed to the timer at once
proc extract_for_timing {extraction_rules} {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
}

# setup, hold and limit repair on extracted parasitics of the routed wires, with the changed nets routed again;
# hold repair mends only the ends that miss the margin, and pads no end that meets it
proc repair_routed {extraction_rules hold_margin} {
  repair_routed_timing -extract_args "-ext_model_file $extraction_rules" -hold_margin $hold_margin \
    -hold_args {-hold_missed_only}
}
