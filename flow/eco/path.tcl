# the changed register's input path at SS (setup) and FF (hold) on extracted parasitics, from the cone's
# leaf registers named in the change's leaves list
source flow/open.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF)
}

set sources {}
set sinks {}
set leaves [open $::env(LEAVES)]
foreach line [split [read $leaves] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] input kind name pin
  switch $kind {
    register { lappend sources [get_pins "$name/CLK"] }
    load { lappend sinks [get_pins "$name/$pin"] }
  }
}
close $leaves

set report [open $::env(REPORT) w]
foreach {corner delay} {ss max ff min} {
  set path [lindex [find_timing_paths -from $sources -to $sinks -path_delay $delay -corner $corner -group_path_count 1] 0]
  if {$path eq ""} {
    puts "eco path: no $delay path at $corner"
    exit 1
  }
  puts $report [format "path_%s_slack_ps %.1f" $corner [get_property $path slack]]
  puts $report [format "path_%s_from %s" $corner [get_full_name [get_property $path startpoint]]]
}
close $report
foreach {corner delay} {ss max ff min} {
  report_checks -from $sources -to $sinks -path_delay $delay -corner $corner -format full_clock_expanded -fields {cap slew fanout} -digits 1
}
