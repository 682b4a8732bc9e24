source flow/open.tcl
source flow/$design/settings.tcl
open_stage 10_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# the last setup and hold misses, repaired on extracted parasitics of the routed wires at both corners,
# with the changed nets routed again
repair_routed_timing -extract_args "-ext_model_file $platform/rcx_patterns.rules" -hold_margin $eco_hold_margin

save_stage 11_eco
source flow/report.tcl
report_stage 11_eco
