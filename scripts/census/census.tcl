foreach name {MODE TOP_DIR SLICE_DIR REPORT PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL: census: $name is not set"
    exit 1
  }
}
foreach file [list $::env(TOP_DIR)/final.v $::env(TOP_DIR)/final.spef $::env(SLICE_DIR)/final.v $::env(SLICE_DIR)/final.spef \
  constraints/nac_top.sdc] {
  if {![file exists $file]} {
    puts "FAIL: census: missing $file"
    exit 1
  }
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

set start [clock milliseconds]
source scripts/targets/flat.tcl
sta::worst_slack_cmd min
set load_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# hold buffers and their level
set start [clock milliseconds]
set holds [get_cells -hierarchical hold*]
set lines [list "mode $mode" "corner $corner" "hold_instances [llength $holds]"]
foreach inst $holds {
  set name [get_full_name $inst]
  if {[regexp {^u_slice[0-3]/[^/]+$} $name]} {
    set level($name) slice
  } elseif {[string first / $name] < 0} {
    set level($name) top
  } else {
    fail "$name lies outside the top and the slices"
    continue
  }
  if {![get_property $inst is_buffer]} {
    fail "$name is a [get_property $inst ref_name], not a buffer"
    continue
  }
  set hold($name) $inst
  set master($name) [get_property $inst ref_name]
  set buffer_in($name) [get_pins -of_objects $inst -filter "direction == input"]
  set buffer_out($name) [get_pins -of_objects $inst -filter "direction == output"]
}

proc own_part {name} {
  if {[regexp {^(u_slice[0-3])/} $name -> copy]} {
    return $copy
  }
  return top
}

# the driver of a net at its own level: a cell output, a child's output pin, or the
# level's own input port, which reaches the net as a terminal
proc net_driven {net} {
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return [get_full_name $pin]
    }
  }
  set terms [sta::Net_term_iterator $net]
  set driver ""
  while {[$terms has_next]} {
    set pin [sta::Term_pin [$terms next]]
    if {[get_property $pin direction] eq "input"} {
      set driver [get_full_name $pin]
    }
  }
  $terms finish
  return $driver
}

proc hold_name {pin} {
  set name [get_full_name [get_property $pin instance]]
  if {[info exists ::hold($name)]} {
    return $name
  }
  return ""
}

# chains: from each net with a driver other than a hold buffer, every hold buffer reached forward
set chains {}
foreach name [lsort [array names hold]] {
  set net [get_nets -of_objects $buffer_in($name)]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set driver [net_driven $net]
  if {$driver eq ""} {
    continue
  }
  if {[regexp {^(.*)/[^/]+$} $driver -> owner] && [info exists hold($owner)]} {
    continue
  }
  set root [get_full_name $net]
  if {![info exists members($root)]} {
    lappend chains $root
    set members($root) {}
    set roots($root) {}
    set driver_of($root) $driver
  }
  lappend roots($root) $name
}

foreach root $chains {
  set queue $roots($root)
  while {[llength $queue]} {
    set queue [lassign $queue name]
    if {[info exists chain_of($name)]} {
      continue
    }
    set chain_of($name) $root
    lappend members($root) $name
    set net [get_nets -of_objects $buffer_out($name)]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach pin [get_pins -of_objects $net] {
      set next [hold_name $pin]
      if {$next ne "" && [get_property $pin direction] eq "input"} {
        lappend queue $next
      }
    }
  }
}

foreach name [lsort [array names hold]] {
  if {![info exists chain_of($name)]} {
    set net [get_nets -of_objects $buffer_in($name)]
    set driver [expr {$net eq "" || $net eq "NULL" ? "" : [net_driven $net]}]
    fail "$name is in no chain: its input [expr {$driver eq "" ? "has no driver" : "comes from $driver, which no chain reaches"}]"
  }
}

# timing endpoints of each chain, traced on the timing graph, which runs flat through the slices' ports;
# the timer counts an open output as an endpoint, so the chain's own pins are never taken for one
foreach pin [sta::endpoints] {
  set is_endpoint([get_full_name $pin]) 1
}

proc reached_endpoints {pins} {
  set queue {}
  foreach pin $pins {
    lappend queue {*}[$pin vertices]
  }
  set found {}
  array set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue vertex]
    if {[info exists seen($vertex)]} {
      continue
    }
    set seen($vertex) 1
    set pin [$vertex pin]
    if {[info exists ::is_endpoint([get_full_name $pin])] && [hold_name $pin] eq ""} {
      lappend found $pin
      continue
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {![string match *latch* [$edge role]]} {
        lappend queue [$edge to]
      }
    }
    $edges finish
  }
  return $found
}

proc endpoint_mode {pin} {
  if {![get_property $pin is_port] && [get_property [get_property $pin instance] is_sequential] && [get_property $pin name] eq "SI"} {
    return shift
  }
  return func
}

set classified 0
foreach root $chains {
  set outputs [lmap name $members($root) {set buffer_out($name)}]
  set ends [reached_endpoints $outputs]
  set own {}
  foreach pin $ends {
    if {[endpoint_mode $pin] eq $mode} {
      lappend own $pin
    }
  }
  set endpoints($root) $ends
  set timed($root) $own
  if {![llength $ends]} {
    fail "chain at $root, driven by $driver_of($root), reaches no endpoint through its buffers $members($root)"
  }
  incr classified [llength $members($root)]
}
if {$classified != [llength $holds]} {
  fail "$classified buffers in chains, against [llength $holds] hold instances"
}
set chain_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# kinds of launch and capture, as seen from the chain's own level
proc launch_kind {pin part} {
  set name [get_full_name $pin]
  if {$part ne [own_part $name]} {
    return "slice port"
  }
  if {[get_property $pin is_port]} {
    return [expr {[string match rst* $name] ? "reset" : "top port"}]
  }
  set inst [get_property $pin instance]
  set ref [get_property $inst ref_name]
  if {[string match *reset_sync* [get_full_name $inst]]} {
    return reset
  }
  if {[string match fakeram* $ref]} {
    return SRAM
  }
  if {[get_property $inst is_clock_gate]} {
    return "clock gate"
  }
  if {[get_property $inst is_sequential]} {
    return flop
  }
  return "other $ref"
}

proc capture_kind {pin part} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [expr {$part eq "top" ? "top output" : "slice output"}]
  }
  if {$part ne [own_part $name]} {
    return [expr {$part eq "top" ? "slice input" : "slice output"}]
  }
  set inst [get_property $pin instance]
  set ref [get_property $inst ref_name]
  set port [get_property $pin name]
  if {[string match fakeram* $ref]} {
    regexp {^[a-z_]+} $port group
    set groups {addr_in address wd_in data we_in {write enable} ce_in {chip enable}}
    return "SRAM [expr {[dict exists $groups $group] ? [dict get $groups $group] : $port}]"
  }
  if {[get_property $inst is_clock_gate]} {
    return [expr {$port eq "ENA" ? "clock gate enable" : "clock gate $port"}]
  }
  if {[get_property $inst is_sequential]} {
    return "flop $port"
  }
  return "other $ref/$port"
}

# a port launches at its own arrival, since every min input delay is 0 against the clock's mean arrival;
# every register and SRAM of the block is clocked on the rising edge
proc launch_clock_arrival {pin} {
  if {[get_property $pin is_port]} {
    return [get_property $pin arrival_min]
  }
  foreach other [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property $other is_clock]} {
      return [get_property $other arrival_min_rise]
    }
  }
  return ""
}

proc ps {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

set start [clock milliseconds]
set timed_chains 0
foreach root $chains {
  set chain_part [own_part $root]
  set buffers [lmap name $members($root) {set master($name)}]
  lappend lines [join [list chain $root $level([lindex $members($root) 0]) $chain_part $driver_of($root) \
    [join $members($root) ,] [join $buffers ,] [llength $endpoints($root)] [llength $timed($root)]] \t]
  if {![llength $timed($root)]} {
    continue
  }
  set through [lmap name $roots($root) {set buffer_in($name)}]
  set worst ""
  foreach end [find_timing_paths -path_delay min -through $through -to $timed($root) -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    lappend lines [join [list untimed $root] \t]
    continue
  }
  incr timed_chains

  # the chain's stages on the path: each buffer with the wire to the next pin
  set pins {}
  set arrivals {}
  foreach point [get_property $worst points] {
    lappend pins [get_full_name [$point pin]]
    lappend arrivals [sta::time_sta_ui [$point arrival]]
  }
  set stages {}
  set staged {}
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    set arrival [lindex $arrivals $index]
    if {[regexp {^(.*)/([^/]+)$} $pin -> owner port] && [info exists chain_of($owner)] && $chain_of($owner) eq $root
        && $pin eq [get_full_name $buffer_in($owner)]} {
      set after [lindex $arrivals [expr {$index + 2}]]
      if {$after eq ""} {
        fail "chain at $root: path to [lindex $pins end] ends inside the chain at $pin"
        break
      }
      lappend stages [format %.2f [expr {$after - $arrival}]]
      lappend staged $owner
    }
  }
  if {![llength $stages]} {
    fail "chain at $root: its worst path to [lindex $pins end] passes none of its buffers"
    continue
  }
  set chain_delay [tcl::mathop::+ {*}$stages]

  set startpoint [get_property $worst startpoint]
  set endpoint [get_property $worst endpoint]
  set launch [launch_clock_arrival $startpoint]
  if {![string is double -strict $launch] || abs($launch) > 1e6} {
    fail "chain at $root: no launch clock arrival at [get_full_name $startpoint]"
    continue
  }
  set capture [sta::time_sta_ui [$worst target_clk_arrival]]
  set arrival [lindex $arrivals end]
  if {[get_property $endpoint is_port]} {
    set library "output delay"
  } else {
    set library [file tail [get_property [get_property [get_property $endpoint instance] liberty_cell] filename]]
  }
  lappend lines [join [list path $root $mode [get_full_name $endpoint] [capture_kind $endpoint $chain_part] \
    [get_full_name $startpoint] [launch_kind $startpoint $chain_part] [$worst path_group_name] \
    [format %.2f $launch] [format %.2f $capture] [format %.2f $arrival] \
    [format %.2f [expr {$arrival - $launch - $chain_delay}]] [ps [$worst margin]] $library \
    [format %.2f [get_property $worst slack]] [format %.2f $chain_delay] [join $staged ,] [join $stages ,] [ps [$worst check_crpr]]] \t]
}
set path_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

lappend lines "chains [llength $chains]" "timed_chains $timed_chains" "buffers_in_chains $classified" \
  "load_seconds $load_seconds" "chain_seconds $chain_seconds" "path_seconds $path_seconds"
finish $lines
