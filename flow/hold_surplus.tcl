# hold buffers that routed timing shows to be more than their paths need, taken out and their nets routed again;
# hold repair pads against estimated wires, and many chains come out of routing with more slack than one of
# their buffers gives

# worst hold path through a pin at one corner: its slack and the delay of the cell that drives the pin
proc hold_through {pin corner} {
  set ends [find_timing_paths -through $pin -path_delay min -corner $corner -group_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set input ""
  set output ""
  set name [get_full_name $pin]
  foreach point [get_property $end points] {
    set point_name [get_full_name [get_property $point pin]]
    if {$point_name eq $name} {
      set output [get_property $point arrival]
      break
    }
    set input [get_property $point arrival]
  }
  if {$output eq "" || $input eq ""} {
    return {}
  }
  list [get_property $end slack] [expr {$output - $input}]
}

# hold slack of an endpoint at one corner
proc endpoint_hold {pin corner} {
  set ends [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  get_property [lindex $ends 0] slack
}

# walks each tree of hold buffers from its root and takes a buffer out where every endpoint that it reaches,
# through any logic, keeps the margin at every corner after the delay of the buffers already taken out before
# it on the way there; each endpoint's slack is read once, before any change
proc remove_surplus_hold_buffers {margin corners} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict set buffers [$inst getName] $inst
    }
  }

  # roots first, then each tree downwards
  set children [dict create]
  set roots {}
  dict for {name inst} $buffers {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $buffers [[$driver getInst] getName]]} {
      dict lappend children [[$driver getInst] getName] $name
    } else {
      lappend roots $name
    }
  }
  set order {}
  set pending $roots
  while {[llength $pending]} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend order $name
    if {[dict exists $children $name]} {
      lappend pending {*}[dict get $children $name]
    }
  }

  # every decision is taken on the timing before any change, and each endpoint keeps what is left of its slack
  set chosen {}
  set budget [dict create]
  foreach name $order {
    set pin [get_pins $name/Y]
    set delays {}
    foreach corner $corners {
      set timing [hold_through $pin $corner]
      if {![llength $timing]} {
        set delays {}
        break
      }
      lappend delays [lindex $timing 1]
    }
    if {![llength $delays]} continue
    set ends [get_fanout -from $pin -endpoints_only]
    set fits [llength $ends]
    foreach end $ends {
      set key [get_full_name $end]
      if {![dict exists $budget $key]} {
        dict set budget $key [lmap corner $corners {
          set slack [endpoint_hold $end $corner]
          expr {$slack eq "" ? 1e9 : $slack - $margin}
        }]
      }
      foreach left [dict get $budget $key] delay $delays {
        if {$left < $delay} {
          set fits 0
        }
      }
    }
    if {!$fits} continue
    foreach end $ends {
      set key [get_full_name $end]
      dict set budget $key [lmap left [dict get $budget $key] delay $delays { expr {$left - $delay} }]
    }
    lappend chosen $name
  }

  set removed [llength $chosen]
  set removed_area 0.0
  set nets {}
  foreach name $chosen {
    set inst [dict get $buffers $name]
    set master [$inst getMaster]
    set removed_area [expr {$removed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  if {$removed} {
    remove_buffers $chosen
  }

  # the nets on both sides of each buffer become one, whose wires are routed again
  set touched 0
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts [format "hold surplus: %d of %d hold buffers taken out (%.2f um2), %d nets to route again" \
    $removed [dict size $buffers] $removed_area $touched]
  list $removed $removed_area
}
