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

# mean clock arrival at the flop and SRAM clock pins, slow corner, without derates, for the level above,
# which balances this level's clock pin against it
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early $type 1.0
  set_timing_derate -late $type 1.0
}
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */fakeram*]
set arrivals {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^ICG} [get_property $cell ref_name]] || [[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set report [open $build/reports/12_final.txt a]
puts $report [format "clock_sinks %d" [llength $arrivals]]
puts $report [format "clock_insertion_mean_ps %.1f" [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]]
puts $report [format "clock_insertion_min_ps %.1f" [tcl::mathfunc::min {*}$arrivals]]
puts $report [format "clock_insertion_max_ps %.1f" [tcl::mathfunc::max {*}$arrivals]]
close $report
