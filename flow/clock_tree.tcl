source flow/open.tcl
source flow/$design/settings.tcl
source flow/$design/clock_tree.tcl
open_stage 7_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock wires are priced on M5, where the tree's upper levels run
set_wire_rc -clock -layer $clock_wire_layer

# the SRAMs come off the clock while the tree is built, or the builder gives them a macro tree of their own
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "clock tree: [$inst getName] has no connected clock pin"
  }
  lappend sram_pins $pin [[$pin getNet] getName]
  $pin disconnect
}

# core tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_tree_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# each SRAM clock pin joins the nearest last-level net of the register tree under its own clock net, reached
# through tree buffers only, so that no SRAM lands behind a clock gate
proc leaf_nets {root} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    set buffers 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
        incr registers
      } elseif {[regexp {^BUFx} [$master getName]]} {
        incr buffers
        set output [[$load getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$registers && !$buffers} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend leaves $net [$driver getBBox]
      }
    }
  }
  return $leaves
}
foreach {pin root} $sram_pins {
  set leaves [leaf_nets $root]
  if {![llength $leaves]} {
    error "clock tree: no register leaf under $root"
  }
  set pin_box [$pin getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach {net driver_box} $leaves {
    set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $px) + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "clock tree: %s/clk on %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
repair_clock_tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 8_cts

source flow/report.tcl
report_stage 8_cts

# clock figures at the flop and SRAM clock pins, clock gates left out, then nominal without derates
proc clock_arrivals {} {
  set late {}
  set early {}
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^ICG} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {![llength $late]} {
    error "clock tree: no register clock pins to report"
  }
  list [llength $late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
}
lassign [clock_arrivals] sinks derated_max derated_min
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early $type 1.0
  set_timing_derate -late $type 1.0
}
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */fakeram*]
lassign [clock_arrivals] sinks nominal_max nominal_min late_skew early_skew

set hold_count 0
set hold_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set master [$inst getMaster]
  incr hold_count
  set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $build/reports/8_cts.txt r]
regexp -line {^cell_area_um2 ([0-9.]+)} [read $report] -> cell_area
close $report

set report [open $build/reports/8_cts.txt a]
puts $report "clock_sinks $sinks"
puts $report [format "insertion_max_ps %.1f" $nominal_max]
puts $report [format "insertion_min_ps %.1f" $nominal_min]
puts $report [format "insertion_max_derated_ps %.1f" $derated_max]
puts $report [format "insertion_min_derated_ps %.1f" $derated_min]
puts $report [format "skew_late_ps %.1f" $late_skew]
puts $report [format "skew_early_ps %.1f" $early_skew]
puts $report [format "hold_buffers %d" $hold_count]
puts $report [format "hold_buffer_area_um2 %.1f" $hold_area]
puts $report [format "hold_buffer_share %.3f" [expr {$hold_area / $cell_area}]]
close $report
