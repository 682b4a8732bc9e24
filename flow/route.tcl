source flow/open.tcl
source flow/$design/settings.tcl
open_stage 9_groute 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# the guides of the global route are not kept in the checkpoint: route again, which repeats exactly
global_route -guide_file $build/10_route.guide -congestion_iterations $congestion_iterations -allow_congestion

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/10_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

save_stage 10_route
