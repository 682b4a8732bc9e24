source flow/open.tcl
source flow/$design/settings.tcl
source flow/hold_surplus.tcl
source tools/router.tcl
open_stage 10_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
lassign [split $signal_layers -] bottom_layer top_layer

# surplus hold buffers out, judged on extracted parasitics of the routed wires at both corners
global_route -congestion_iterations $congestion_iterations -allow_congestion
global_route -start_incremental
extract_for_timing $platform/rcx_patterns.rules
lassign [remove_surplus_hold_buffers $surplus_hold_margin {ss ff}] surplus_count surplus_area
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/11_eco_drc.rpt -droute_end_iter $route_iterations -verbose 0

# routed leaf wires can leave clock sinks over the slew that the tree was built to (a gated leaf of 11 flops in
# the slice's pin channel reached 77 ps at SS), which the tree's own repair mends on the routed design
extract_for_timing $platform/rcx_patterns.rules
even_routed_clock_tree $clock_sink_slew $platform/rcx_patterns.rules \
  [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -droute_end_iter $route_iterations]

# the last setup and hold misses, repaired on extracted parasitics of the routed wires at both corners, with the
# changed nets routed again; hold repair pads only the ends that miss the margin, or it would put back what the
# surplus step took out
repair_routed $platform/rcx_patterns.rules $eco_hold_margin

save_stage 11_eco
source flow/report.tcl
report_stage 11_eco
set handle [open $build/reports/11_eco.txt a]
puts $handle [format "surplus_hold_buffers_removed %d" $surplus_count]
puts $handle [format "surplus_hold_area_um2 %.2f" $surplus_area]
close $handle
