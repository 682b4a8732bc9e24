source flow/open.tcl
source flow/$design/settings.tcl
open_stage 8_cts 1

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
file mkdir $build/reports
# the router writes a congestion report only where it finds congestion, so a report left from an earlier run goes
file delete -force $build/reports/congestion.rpt $build/reports/congestion_repair.rpt
global_route -guide_file $build/9_groute.guide -congestion_report_file $build/reports/congestion.rpt \
  -congestion_iterations $congestion_iterations -allow_congestion -verbose
estimate_parasitics -global_routing

# case analysis holds scan_en and test_mode constant, and the timer gives a constant net no slew, so their
# trees are repaired with it lifted (a BUFx2 there with 36 loads read 0 ps under it and 261 ps without)
proc repair_with_test_trees {} {
  set ports [get_ports {scan_en test_mode}]
  unset_case_analysis $ports
  repair_design -slew_margin $::slew_margin
  set_case_analysis 0 $ports
}

# repair against routed wire lengths, legalized and rerouted incrementally
global_route -start_incremental
repair_with_test_trees
repair_timing -setup -repair_tns 100 -setup_margin $setup_repair_margin
repair_hold $hold_margin
# timing repair resizes buffers of the scan enable tree, which it cannot see (a BUFx8 there came out a BUFx2),
# so the trees are repaired once more; that resizes port buffers too, which can leave a port's short path
# short again, so hold goes last
repair_with_test_trees
repair_hold $hold_margin
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing

save_stage 9_groute
source flow/report.tcl
report_stage 9_groute
