# worst setup path of each unit of a stage at the slow corner, for the run records of a build made before
# the flow wrote them itself; STAGE is 8_cts, 9_groute (routed globally again) or final/final
source flow/open.tcl
source flow/report.tcl
source flow/$design/settings.tcl
set stage $::env(STAGE)

open_stage $stage 1
if {$stage eq "final/final"} {
  read_spef -corner ss $build/final/final.spef
  read_spef -corner ff $build/final/final.spef
} elseif {$stage eq "9_groute"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  global_route -congestion_iterations $congestion_iterations -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
# MARGIN widens the table to units farther from met timing (ps)
report_units $stage $::env(REPORT) [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 45}]
