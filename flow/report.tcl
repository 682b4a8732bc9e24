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
}
