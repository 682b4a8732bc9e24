# the changed layout read from the spliced DEF, with the release database's dont_touch marks and spare record,
# and its netlist, constraints, parasitics and figures, as the release's final stage writes them
source flow/open.tcl
source flow/$design/settings.tcl
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set marks [open $::env(MARKS)]
foreach line [split [read $marks] \n] {
  lassign [split $line \t] kind name value
  switch $kind {
    inst {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco final: no instance $name" }
      $inst setDoNotTouch 1
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "eco final: no net $name" }
      $net setDoNotTouch 1
    }
    property {
      odb::dbStringProperty_create $block $name [string map {\\n \n \\t \t \\\\ \\} $value]
    }
  }
}
close $marks
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
check_placement

set final $build/final
file mkdir $final
write_db $final/final.odb
write_def $final/final.def

# netlist without the physical-only cells, and the constraints as read
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $final/final.v
write_sdc $final/final.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/final.spef
read_spef $final/final.spef

source flow/report.tcl
report_stage 12_final
