source flow/open.tcl
source flow/$design/settings.tcl
source flow/hold_surplus.tcl
source tools/router.tcl
open_stage 10_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
lassign [split $signal_layers -] bottom_layer top_layer

# surplus hold buffers out, judged on extracted parasitics of the routed wires at both corners
global_route -congestion_iterations $congestion_iterations -allow_congestion
global_route -start_incremental
extract_for_timing $platform/rcx_patterns.rules
# the port budgets are taken again against the routed clock, as the sign-off takes them on its own extraction
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
lassign [remove_surplus_hold_buffers $surplus_hold_margin {ss ff}] surplus_count surplus_area
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/11_eco_drc.rpt -droute_end_iter $route_iterations -verbose 0

# routed leaf wires can leave clock sinks over the slew that the tree was built to (a gated leaf of 11 flops in
# the slice's pin channel reached 77 ps at SS), which the tree's own repair mends on the routed design
extract_for_timing $platform/rcx_patterns.rules
even_routed_clock_tree $clock_sink_slew $platform/rcx_patterns.rules \
  [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -droute_end_iter $route_iterations]

# the routed tree leaves the slices' clock pins and the late clock gates off the arrivals that the tree stage aimed
# at from its estimate (a slice pin 16 ps early, the winner's branch 13 ps after the latest flop), so their delay
# buffers take again the size that comes nearest on the extracted wires, at SS without derates, and the
# changed nets are routed again
proc nominal_arrival {pin} {
  get_property $pin arrival_max_rise
}
proc delay_buffer {iterm pattern} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match $pattern [[$driver getInst] getName]]} {
    return ""
  }
  return [$driver getInst]
}
# the size of the buffer that brings the pin's arrival nearest the target, at or under the ceiling when one is
# given; a buffer whose every size overshoots the ceiling is taken out
proc size_delay_buffer {buffer pin target ceiling} {
  set best ""
  set best_error 0
  foreach size [concat $::clock_delay_buffer $::clock_late_buffer $::clock_balance_sizes] {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    set arrival [nominal_arrival $pin]
    if {$ceiling ne "" && $arrival > $ceiling} continue
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $size
      set best_error $error
    }
  }
  if {$best eq ""} {
    set name [$buffer getName]
    remove_buffers [list $name]
    return "$name taken out"
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  return "[$buffer getName] as $best"
}
set blocks [expr {[info exists ::env(BLOCK_DIRS)] ? $::env(BLOCK_DIRS) : {}}]
if {[llength $blocks] || [llength $clock_late_gates]} {
  global_route -start_incremental
  extract_for_timing $platform/rcx_patterns.rules
  foreach type {-cell_delay -net_delay} {
    set_timing_derate -early $type 1.0
    set_timing_derate -late $type 1.0
  }
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeram*]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells */fakeram*]
  set block [ord::get_db_block]
  set flops {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[regexp {^ICG} [$master getName]] || [$master isBlock]} continue
    lappend flops $pin
  }
  set own_mean [expr {[::tcl::mathop::+ {*}[lmap pin $flops {nominal_arrival $pin}]] / [llength $flops]}]
  foreach dir $blocks {
    set handle [open $dir/reports/12_final.txt]
    regexp -line {^clock_insertion_mean_ps ([0-9.]+)} [read $handle] -> block_mean
    close $handle
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne [file tail $dir]} continue
      set pin [get_pins [$inst getName]/clk]
      set buffer [delay_buffer [$inst findITerm clk] [$inst getName]_clock_delay*]
      if {$buffer eq ""} continue
      set before [nominal_arrival $pin]
      set done [size_delay_buffer $buffer $pin [expr {$own_mean - $block_mean}] ""]
      puts [format "routed clock: %s/clk from %.1f to %.1f ps for a target of %.1f ps, %s" [$inst getName] $before \
        [nominal_arrival $pin] [expr {$own_mean - $block_mean}] $done]
    }
  }
  foreach {gate count} $clock_late_gates {
    set inst [$block findInst $gate]
    set buffer [delay_buffer [$inst findITerm CLK] *_late*]
    if {$buffer eq ""} continue
    set gated [gated_registers $gate]
    set ceiling ""
    foreach pin $flops {
      if {[lsearch -exact $gated $pin] >= 0} continue
      set arrival [nominal_arrival $pin]
      if {$ceiling eq "" || $arrival > $ceiling} {
        set ceiling $arrival
      }
    }
    set latest [tcl::mathfunc::max {*}[lmap pin $gated {nominal_arrival $pin}]]
    set pin [lindex $gated 0]
    set offset [expr {$latest - [nominal_arrival $pin]}]
    set done [size_delay_buffer $buffer $pin [expr {$ceiling - $offset}] [expr {$ceiling - $offset}]]
    puts [format "routed clock: %s registers latest at %.1f ps, the latest other flop at %.1f ps, %s" $gate $latest $ceiling $done]
  }
  read_sdc constraints/$design.sdc
  set_propagated_clock [all_clocks]
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/11_eco_clock_drc.rpt -droute_end_iter $route_iterations -verbose 0
}

# the last setup and hold misses, repaired on extracted parasitics of the routed wires at both corners, with the
# changed nets routed again; hold repair pads only the ends that miss the margin, or it would put back what the
# surplus step took out
repair_routed $platform/rcx_patterns.rules $eco_hold_margin

# SLVT cells that repair left where the path no longer needs them go back to LVT, the same footprint, one at a
# time while the worst path through the cell keeps the margin at SS
set threshold_swaps 0
set threshold_kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base] || [$inst isDoNotTouch]} continue
  set lvt [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  set output [$inst getFirstOutput]
  if {$lvt eq "NULL" || $output eq "NULL"} continue
  set pin [get_pins [get_full_name [get_cells [$inst getName]]]/[[$output getMTerm] getName]]
  set slvt [$inst getMaster]
  $inst swapMaster $lvt
  if {[get_property $pin slack_max] < $threshold_margin} {
    $inst swapMaster $slvt
    incr threshold_kept
  } else {
    incr threshold_swaps
  }
}
puts "threshold recovery: $threshold_swaps SLVT cells to LVT, $threshold_kept kept"

save_stage 11_eco
source flow/report.tcl
report_stage 11_eco
set handle [open $build/reports/11_eco.txt a]
puts $handle [format "surplus_hold_buffers_removed %d" $surplus_count]
puts $handle [format "surplus_hold_area_um2 %.2f" $surplus_area]
puts $handle [format "slvt_to_lvt %d" $threshold_swaps]
close $handle
