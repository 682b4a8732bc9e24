source flow/open.tcl
source flow/$design/settings.tcl
source tools/router.tcl
open_stage 6_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing-driven placement from the first one, with the scan chains in
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

# a buffer at every port, so that the wire outside meets one known cell
buffer_ports -inputs -outputs
# it passes by an input that reaches only asynchronous pins, as a reset does; that buffer is kept from
# repair, which would take it out again
foreach port $async_inputs {
  set_dont_touch [insert_buffer -net [get_full_name [get_nets -of_objects [get_ports $port]]] -buffer_cell $port_buffer \
    -buffer_name ${port}_buffer -net_name ${port}_buffered]
}

# scan_en and test_mode are under case analysis and would keep all their loads unbuffered
repair_design_with_case_ports
detailed_placement
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 7_place

source flow/report.tcl
report_stage 7_place
