source flow/open.tcl
source flow/$design/settings.tcl

# the timing view takes no port drivers, which would count into every arc
set ::views 1
open_stage 7_place
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build/abstract.lef
write_timing_model -library_name ${design}_ss -cell_name $design $build/timing_ss.lib
