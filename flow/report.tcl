# figures of a stage into build/DESIGN/reports/STAGE.txt

# cell and SRAM area of a hardened block, from its own final report
proc block_areas {name} {
  if {![info exists ::env(BLOCK_DIRS)]} {
    return {}
  }
  foreach dir $::env(BLOCK_DIRS) {
    if {[file tail $dir] ne $name || ![file exists $dir/reports/12_final.txt]} continue
    set handle [open $dir/reports/12_final.txt]
    set text [read $handle]
    close $handle
    if {[regexp -line {^cell_area_um2 ([0-9.]+)} $text -> cells] && [regexp -line {^macro_area_um2 ([0-9.]+)} $text -> srams]} {
      return [list $cells $srams]
    }
  }
  return {}
}
proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  file mkdir $::build/reports
  set file $::build/reports/$stage.txt

  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set hold_buffers 0
  set spares 0
  set spare_area 0.0
  set hold_area 0.0
  array set threshold {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set own [block_areas [$master getName]]
      if {[llength $own]} {
        # a hardened block counts with its own cells and SRAMs, as the utilization target does
        set cell_area [expr {$cell_area + [lindex $own 0]}]
        set macro_area [expr {$macro_area + [lindex $own 1]}]
      } else {
        set macro_area [expr {$macro_area + $area}]
      }
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
      set cell_area [expr {$cell_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    # spare cells count into the area and utilization, and into no cell, hold or threshold figure
    if {[string match spare_* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
      continue
    }
    incr cells
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      incr threshold($vt)
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  with_output_to_variable timing {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
  }
  set handle [open $file w]
  puts $handle "stage $stage"
  puts $handle "cells $cells"
  puts $handle [format "slvt_share %.3f" [expr {$cells ? double($threshold(SL)) / $cells : 0}]]
  puts $handle [format "threshold R %d L %d SL %d" $threshold(R) $threshold(L) $threshold(SL)]
  puts $handle [format "spare_cells %d" $spares]
  puts $handle [format "spare_area_um2 %.2f" $spare_area]
  puts $handle [format "cell_area_um2 %.1f" $cell_area]
  puts $handle [format "macro_area_um2 %.1f" $macro_area]
  puts $handle [format "core_area_um2 %.1f" $core_area]
  puts $handle [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
  puts $handle [format "hold_buffers %d" $hold_buffers]
  puts $handle [format "hold_buffer_area_um2 %.1f" $hold_area]
  puts $handle [format "hold_buffer_share %.3f" [expr {$hold_area / $cell_area}]]
  puts $handle [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $handle [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  # the event path's winner register at the top, watched at every stage
  set winner [get_pins -quiet -hierarchical u_spine.u_event_path.u_arbiter.winner_event*/D]
  if {[llength $winner]} {
    set path [lindex [find_timing_paths -to $winner -path_delay max -group_path_count 1] 0]
    puts $handle [format "winner_event_slack_ps %.1f" [get_property $path slack]]
  }
  puts $handle $timing
  close $handle
  puts "report: $file"
  report_units $stage $::build/reports/${stage}_units.txt 45
}

# the unit of a pin: the instance path without the leaf cell, down to three levels
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return "(ports)"
  }
  set name [get_full_name [get_property $pin instance]]
  set parts [split [regsub -all {\[[0-9]+\]} $name {}] .]
  if {[llength $parts] == 1} {
    return "($::design)"
  }
  return [join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .]
}

# what the path spends its time on
proc cause_of {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $end is_port] || [get_property $start is_port]} {
    return "port budget"
  }
  set end_cell [get_property [get_property [get_property $end instance] liberty_cell] name]
  set start_cell [get_property [get_property [get_property $start instance] liberty_cell] name]
  if {[string match ICG* $end_cell]} {
    return "clock-gate enable"
  }
  if {[string match fakeram* $start_cell] || [string match fakeram* $end_cell]} {
    return "SRAM access"
  }
  set cells 0.0
  set wires 0.0
  set depth 0
  set previous_arrival 0.0
  set previous_pin ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_pin ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      if {[get_property $pin direction] eq "output"} {
        set cells [expr {$cells + $step}]
        incr depth
      } else {
        set wires [expr {$wires + $step}]
      }
    }
    set previous_arrival $arrival
    set previous_pin $pin
  }
  if {$wires > 0.35 * ($cells + $wires)} {
    return [format "wire (%.0f of %.0f ps on wires, %d cells)" $wires [expr {$cells + $wires}] $depth]
  }
  return [format "logic depth (%d cells, %.0f ps)" $depth $cells]
}

# worst setup path of each unit at the slow corner, with its cause, for the run records
proc report_units {stage file margin} {
  set paths [find_timing_paths -path_delay max -corner ss -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
  set worst [dict create]
  set count [dict create]
  foreach path $paths {
    if {[get_property [get_property $path endpoint_clock] name] ne "core_clk"} continue
    set slack [get_property $path slack]
    set unit [unit_of [get_property $path endpoint]]
    dict incr count $unit
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
      dict set worst $unit [list $slack $from $to [cause_of $path]]
    }
  }

  set order {}
  dict for {unit figures} $worst {
    lappend order [list [lindex $figures 0] $unit]
  }
  set handle [open $file w]
  puts $handle "stage $stage, core clock setup at SS, endpoints within $margin ps of met"
  foreach entry [lsort -real -index 0 $order] {
    set unit [lindex $entry 1]
    lassign [dict get $worst $unit] slack from to cause
    puts $handle [format "unit %s | worst %.1f ps | endpoints %d | %s | from %s | to %s" $unit $slack [dict get $count $unit] $cause $from $to]
  }
  if {[dict size $worst] == 0} {
    puts $handle "no endpoint within $margin ps"
  }
  close $handle
}
