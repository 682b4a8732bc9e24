set_thread_count $::env(THREADS)
source scripts/targets/lefs.tcl
source scripts/targets/libraries.tcl
set design $::env(DESIGN)
read_def $::env(DEF)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# physical-only cells have no timing view
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP|COVER)} [$master getType]]} {
    lappend physical [$master getName]
  }
}
file mkdir $::env(OUT_DIR)
write_verilog -remove_cells [lsort -unique $physical] $::env(OUT_DIR)/final.v
estimate_parasitics -placement -spef_file $::env(OUT_DIR)/final.spef
file copy -force $::env(DEF) $::env(OUT_DIR)/final.def
