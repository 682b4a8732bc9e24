source scripts/targets/flat.tcl
source scripts/targets/release.tcl
set setup_floor [lindex [dict get [release_figures] flat_setup_ss_ps] 0]

# wire fanout of a driver; a dangling output has no parasitics to read
proc loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      return 1
    }
    set pin [sta::get_port_pin $port]
  }
  set count 0
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr count
    }
  }
  $edges finish
  return $count
}

# parasitics on every loaded driver of both levels
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> all names partial]} {
  error "flat: no parasitic annotation summary"
}
set unannotated 0
foreach name [split [string trim $names] \n] {
  if {[loads [string trim $name]]} {
    incr unannotated
  }
}
if {!$development && ($unannotated || $partial)} {
  fail "$unannotated loaded drivers without parasitics and $partial only in part"
}

set lines [list "mode $mode" "corner $corner" "unannotated_drivers $unannotated" "dangling_drivers [expr {$all - $unannotated}]" "partially_unannotated_drivers $partial"]
foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {abs($wns) > 1e6} {
    fail "$check: no constrained path"
  } elseif {$wns < 0} {
    fail [format "%s: worst slack %.1f ps" $check $wns]
  } elseif {$check eq "setup" && $corner eq "ss" && $wns < $setup_floor} {
    fail [format "setup: worst slack %.1f ps, under the floor of %.1f ps in %s's figures" $wns $setup_floor [release_name]]
  }
  lappend lines [format "%s_wns_ps %.1f" $check $wns] [format "%s_tns_ps %.1f" $check $tns]
  report_checks -path_delay $side -group_path_count 5 -format end
  report_checks -path_delay $side -digits 1
}
finish $lines
