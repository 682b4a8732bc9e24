source flow/open.tcl
source flow/$design/settings.tcl
open_stage 7_place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
file mkdir $build/reports
global_route -guide_file $build/8_groute.guide -congestion_report_file $build/reports/congestion.rpt -congestion_iterations $congestion_iterations -allow_congestion -verbose
estimate_parasitics -global_routing

save_stage 8_groute
source flow/report.tcl
report_stage 8_groute
