source flow/open.tcl
source flow/$design/settings.tcl
open_stage 4_scan

# a first placement for the scan chains to follow
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $place_density
save_stage 5_gpl
