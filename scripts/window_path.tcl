source flow/open.tcl

# worst setup path of the coalescing window at the slow corner: the arbiter's registered winner,
# the compare against every stored key, and the insert, at placement or on the routed layout
set stage $::env(STAGE)
set report $::env(REPORT)

if {$stage eq "7_place"} {
  open_stage 7_place
  estimate_parasitics -placement
} else {
  read_db $build/final/final.odb
  set ::clock_tree_built 1
  read_sdc constraints/$design.sdc
  set_propagated_clock [all_clocks]
  read_spef -corner ss $build/final/final.spef
}

set winner [get_cells -quiet {u_spine.u_event_path.u_arbiter.winner_*}]
if {[llength $winner] == 0} {
  error "window path: no winner register"
}
set window [get_cells -quiet {u_spine.u_event_path.u_window.*}]
if {[llength $window] == 0} {
  error "window path: no window cell"
}

set paths [find_timing_paths -from $winner -path_delay max -corner ss -group_path_count 1]
if {[llength $paths] == 0} {
  error "window path: no path from the winner register"
}
set slack [sta::time_sta_ui [[lindex $paths 0] slack]]

set handle [open $report w]
puts $handle "stage $stage"
puts $handle "winner_registers [llength $winner]"
puts $handle [format "window_slack_ps %.1f" $slack]
close $handle
with_output_to_variable path {
  report_checks -from $winner -path_delay max -corner ss -format end -group_path_count 5
  report_checks -from $winner -path_delay max -corner ss -digits 1 -fields {fanout cap slew}
}
set handle [open $report a]
puts $handle $path
close $handle
puts [format "window path at %s: %.1f ps" $stage $slack]
