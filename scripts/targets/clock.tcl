source scripts/targets/flat.tcl
source scripts/targets/release.tcl
set release [release_figures]

# core flop and SRAM clock pins of both levels; clock gates are no sinks
proc core_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![regexp {^ICG} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    lappend sinks [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  }
  return [lsort -unique $sinks]
}

proc arrivals {sinks side} {
  lmap pin $sinks {
    set time [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      error "clock: no $side arrival at [get_full_name $pin]"
    }
    set time
  }
}

set sinks [core_sinks]
foreach pin $sinks {
  if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    fail "[get_full_name $pin] is not on core_clk"
  }
}
set srams [llength [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]
if {![llength $sinks] || !$srams} {
  error "clock: [llength $sinks] sinks, $srams SRAMs"
}
set late [arrivals $sinks max]
set lines [list "corner $corner" "mode $mode" "sinks [llength $sinks]" "srams $srams"]
set insertion [tcl::mathfunc::max {*}$late]
lappend lines [format "insertion_derated_ps %.1f" $insertion]
if {$corner eq "ss" && $insertion > 595} {
  fail [format "insertion %.1f ps, above 595" $insertion]
}
lassign [dict get $release insertion_derated_ss_ps] before allowance
if {$corner eq "ss" && $insertion > $before + $allowance} {
  fail [format "insertion %.1f ps, above %s's %.1f ps and %.1f ps" $insertion [release_name] $before $allowance]
}
foreach part [list top {*}$slices] {
  set own {}
  foreach pin $sinks time $late {
    set name [get_full_name $pin]
    if {$part eq "top" ? ![string match u_slice?/* $name] : [string match $part/* $name]} {
      lappend own $time
    }
  }
  lappend lines [format "arrival_derated_ps %s %.1f %.1f" $part [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own]]
}

# skew on nominal delays
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early $type 1.0
  set_timing_derate -late $type 1.0
}
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */fakeram*]
set late [arrivals $sinks max]
set early [arrivals $sinks min]
set late_skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
set early_skew [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
set skew [expr {max($late_skew, $early_skew)}]
lappend lines [format "insertion_ps %.1f" [tcl::mathfunc::max {*}$late]] [format "insertion_min_ps %.1f" [tcl::mathfunc::min {*}$early]]
lappend lines [format "skew_late_ps %.1f" $late_skew] [format "skew_early_ps %.1f" $early_skew]
if {$skew > 100} {
  fail [format "skew %.1f ps, above 100" $skew]
}
lassign [dict get $release skew_${corner}_ps] before allowance
if {$skew > $before + $allowance} {
  fail [format "skew %.1f ps, above %s's %.1f ps and %.1f ps" $skew [release_name] $before $allowance]
}
finish $lines
