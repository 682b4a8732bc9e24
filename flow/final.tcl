source flow/open.tcl
source flow/$design/settings.tcl
open_stage 11_eco 1

# fill every gap in the rows, so that the wells and rails run unbroken
filler_placement $fill_cells
global_connect
check_placement

set final $build/final
file mkdir $final
write_db $final/final.odb
write_def $final/final.def

# netlist without the physical-only cells, and the constraints as read
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $final/final.v
write_sdc $final/final.sdc

# parasitics of the routed wires, one set of rules for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/final.spef
read_spef $final/final.spef

source flow/report.tcl
report_stage 12_final
