source flow/open.tcl
source flow/$design/settings.tcl
open_stage 8_cts 1

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
file mkdir $build/reports
global_route -guide_file $build/9_groute.guide -congestion_report_file $build/reports/congestion.rpt \
  -congestion_iterations $congestion_iterations -allow_congestion -verbose
estimate_parasitics -global_routing

# repair against routed wire lengths, legalized and rerouted incrementally
global_route -start_incremental
# scan_en and test_mode, under case analysis, again: the tree and the moves since placement lengthened them
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
# timing repair resizes buffers of the scan enable tree, which case analysis hides from it (a BUFx8 there came
# out a BUFx2 with 37 loads and 350 ps of slew), so that tree is repaired once more, last
repair_design -case_ports -slew_margin $slew_margin
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing

save_stage 9_groute
source flow/report.tcl
report_stage 9_groute
