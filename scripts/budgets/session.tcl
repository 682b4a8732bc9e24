# slice pins of each interface group, by direction
set groups {
  descriptor in {desc_valid desc_data*}
  descriptor out {desc_ready}
  result out {res_*}
  event_credit out {evt_valid evt_data*}
  event_credit in {evt_credit}
  tick in {tick*}
  command_response in {cmd_*}
  command_response out {rsp_*}
  scan in {scan_in*}
  scan out {scan_out*}
}
set measure $::env(MEASURE)
set_thread_count $::env(THREADS)
source scripts/targets/flat.tcl
set lines [list "mode $mode" "corner $corner" [format "period %.1f" [get_property [get_clocks core_clk] period]]]

# worst flat slack through each group at each position
proc worst_path {pins side} {
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

if {"slack" in $measure} {
  foreach {group direction patterns} $groups {
    lappend lines "group $group $direction $patterns"
    foreach slice $slices {
      set pins [get_pins -quiet [lmap pattern $patterns {string cat $slice/ $pattern}]]
      if {![llength $pins]} {
        error "budgets: no pin of $slice matches $patterns"
      }
      foreach pin $pins {
        if {[get_property $pin direction] ne "${direction}put"} {
          error "budgets: [get_full_name $pin] is not an ${direction}put"
        }
      }
      foreach {check side} {setup max hold min} {
        set worst [worst_path $pins $side]
        if {$worst eq ""} {
          error "budgets: no constrained $check path through $slice/{$patterns} in mode $mode"
        }
        lassign $worst slack start end
        lappend lines [format "slack %s %s %s %s %.1f pins %d from %s to %s" $group $direction $slice $check $slack [llength $pins] $start $end]
      }
    }
  }
}

if {"clock" ni $measure} {
  finish $lines
}

# clock cells from the clk_core port to a pin, nearest the port first
proc driver {pin} {
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return ""
}
proc clock_cells {pin} {
  set cells {}
  while {[set source [driver $pin]] ne ""} {
    set cell [get_cells -of_objects $source]
    set inputs {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      error "budgets: [get_full_name $cell] has [llength $inputs] clock inputs"
    }
    set cells [linsert $cells 0 [get_property $cell ref_name]]
    set pin [lindex $inputs 0]
    if {[llength $cells] > 100} {
      error "budgets: no clock port behind [get_full_name $pin]"
    }
  }
  set port [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
  if {[get_full_name $port] ne "clk_core"} {
    error "budgets: the clock path to [get_full_name $pin] starts at '[get_full_name $port]', not clk_core"
  }
  return $cells
}

# early and late rise arrival of a clock pin
proc arrival {pin} {
  set times {}
  foreach side {min max} {
    set time [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      error "budgets: no $side arrival at [get_full_name $pin]"
    }
    lappend times $time
  }
  return $times
}

# core flop and SRAM clock pins, without the clock gates
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![regexp {^ICG} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  lappend sinks [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
}
set sinks [lsort -unique $sinks]

proc spread {prefix times} {
  set means [lmap {early late} $times {expr {($early + $late) / 2}}]
  set earliest [tcl::mathfunc::min {*}[lmap {early late} $times {set early}]]
  set latest [tcl::mathfunc::max {*}[lmap {early late} $times {set late}]]
  set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
  format "%s %d earliest %.1f mean %.1f latest %.1f" $prefix [llength $means] $earliest $mean $latest
}

# each slice's clock pin and registers, first with the derates of the constraints, then without
proc clock_lines {label} {
  set lines {}
  set top {}
  foreach pin $::sinks {
    if {![string match u_slice?/* [get_full_name $pin]]} {
      lappend top {*}[arrival $pin]
    }
  }
  lappend lines [spread "$label top registers" $top]
  foreach slice $::slices {
    set clock_pin [get_pins $slice/clk]
    lassign [arrival $clock_pin] pin_early pin_late
    set registers {}
    set insertion {}
    foreach pin $::sinks {
      if {[string match $slice/* [get_full_name $pin]]} {
        lassign [arrival $pin] early late
        lappend registers $early $late
        lappend insertion [expr {$early - $pin_early}] [expr {$late - $pin_late}]
      }
    }
    if {![llength $registers]} {
      error "budgets: no core clock sink in $slice"
    }
    lappend lines [format "%s clock_pin %s early %.1f late %.1f slew %.1f" $label $slice $pin_early $pin_late [get_property $clock_pin slew_max_rise]]
    lappend lines [spread "$label registers $slice" $registers] [spread "$label insertion $slice" $insertion]
  }
  return $lines
}

foreach slice $slices {
  set cells [clock_cells [get_pins $slice/clk]]
  lappend lines "clock_cells $slice [llength $cells] [join $cells]"
}
lappend lines {*}[clock_lines derated]
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early $type 1.0
  set_timing_derate -late $type 1.0
}
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */fakeram*]
lappend lines {*}[clock_lines nominal]
finish $lines
