source flow/open.tcl
source flow/$design/settings.tcl
open_stage 5_gpl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# the flops that feed a data pin within a few gates; buffers and inverters, as on a reset's fanout tree,
# do not count as gates
proc source_flops {iterm} {
  set found {}
  set front [list [list $iterm 0]]
  while {[llength $front]} {
    lassign [lindex $front 0] pin depth
    set front [lrange $front 1 end]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      set inst [$candidate getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        lappend found $inst
        continue
      }
      set next [expr {[regexp {^(BUF|INV|HB)} [$master getName]] ? $depth : $depth + 1}]
      if {$next >= 4} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend front [list $input $next]
        }
      }
    }
  }
  return $found
}

# scan flops by the clock port that drives them
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  dict lappend flops $port $inst
  set domain($inst) $port
}

# a synchronizer's first stage takes its data from another clock and must not end a chain; the other
# clock's flop may be a reset synchronizer, which has no scan twin
foreach inst [$block getInsts] {
  if {[info exists domain($inst)] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set port [clock_port $clock_pin]
  if {$port ne ""} {
    set domain($inst) $port
  }
}
set first_stages {}
dict for {port members} $flops {
  foreach inst $members {
    foreach source [source_flops [$inst findITerm D]] {
      if {[info exists domain($source)] && $domain($source) ne $port} {
        dict set first_stages $inst 1
      }
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# order within a stripe: down its west half in bands, then up its east half, so both ends lie north
proc stripe_order {members band} {
  set keyed [lmap inst $members { list {*}[centre $inst] $inst }]
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set order {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {down up} {
    set rows {}
    foreach item $part {
      dict lappend rows [expr {[lindex $item 1] / $band}] $item
    }
    set bands [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set bands [lreverse $bands]
    }
    set flip 0
    foreach key $bands {
      set row [lsort -integer -index 0 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      foreach item $row {
        lappend order [lindex $item 2]
      }
    }
  }
  return $order
}

# the flops behind one clock gate stay together, in the order in which the path first meets them, since
# each gate's branch of the clock tree is balanced on its own and every step between branches needs hold
# buffers
proc gate_groups {order} {
  set groups [dict create]
  foreach inst $order {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  concat {*}[dict values $groups]
}

proc scan_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# one chain from a scan_in port: returns the net of its last flop's output
proc stitch {index order port} {
  global first_stages
  set block [ord::get_db_block]

  # move a first stage off the end of the chain
  for {set tail [expr {[llength $order] - 1}]} {$tail > 0 && [dict exists $first_stages [lindex $order $tail]]} {incr tail -1} {}
  if {$tail < [llength $order] - 1} {
    set order [concat [lrange $order 0 $tail-1] [lrange $order $tail+1 end] [list [lindex $order $tail]]]
  }
  if {[dict exists $first_stages [lindex $order end]]} {
    error "scan stitch: chain $index of $port ends on a synchronizer"
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL"} {
    error "scan stitch: no port scan_in\[$index\]"
  }
  set previous [scan_net $scan_in]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net [$inst findITerm QN]]
  }
  return $previous
}

# the port's tie-off gives way to the chain's last flop
proc end_at_port {index net} {
  set scan_out [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  if {$scan_out eq "NULL"} {
    error "scan stitch: no port scan_out\[$index\]"
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old
  }
}

proc x_order {members} {
  set keyed [lsort -integer -index 0 [lmap inst $members { list [lindex [centre $inst] 0] $inst }]]
  lmap item $keyed { lindex $item 1 }
}

set band [expr {int(5.0 * $dbu)}]
set stitched 0

# slice chains: a segment of top flops ahead of each, sized so that these and the top-only chains of the
# same clock come out equally long; a slice's chain length is what its own stitch wrote
if {[llength $scan_slices]} {
  set members [x_order [dict get $flops $scan_segment_clock]]
  set slice_chain 0.0
  set slice_chains 0
  foreach dir $::env(BLOCK_DIRS) {
    set handle [open $dir/scan_chains.txt]
    foreach line [split [string trim [read $handle]] \n] {
      if {![regexp {^chain ([0-9]+) ([0-9]+)$} $line -> index length]} {
        error "scan stitch: unread line in $dir/scan_chains.txt: $line"
      }
      set slice_chain [expr {$slice_chain + $length}]
      incr slice_chains
    }
    close $handle
  }
  if {$slice_chains == 0} {
    error "scan stitch: no slice chain length"
  }
  set slice_chain [expr {$slice_chain / $slice_chains}]
  set segments [llength [join [dict values $scan_slices]]]
  set top_only [llength [dict get $scan_chains $scan_segment_clock]]
  set segment [expr {int(([llength $members] - $top_only * $slice_chain) / ($segments + $top_only))}]
  puts [format "scan stitch: %d flops on %s, slice chains of %.1f, segments of %d" [llength $members] $scan_segment_clock $slice_chain $segment]

  # west slices take the westmost flops, outer slice first, and east slices the eastmost
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set west {}
  set east {}
  dict for {name indexes} $scan_slices {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan stitch: no slice $name"
    }
    set x [lindex [centre $inst] 0]
    if {$x < $middle} {
      lappend west [list $x $inst $indexes]
    } else {
      lappend east [list $x $inst $indexes]
    }
  }
  set taken_west 0
  set taken_east 0
  foreach side {west east} {
    set ordered [lsort -integer -index 0 [set $side]]
    if {$side eq "east"} {
      set ordered [lreverse $ordered]
    }
    foreach item $ordered {
      lassign $item x inst indexes
      foreach index $indexes chain {0 1 2 3} {
        if {$side eq "west"} {
          set part [lrange $members $taken_west [expr {$taken_west + $segment - 1}]]
          incr taken_west $segment
        } else {
          set count [llength $members]
          set part [lrange $members [expr {$count - $taken_east - $segment}] [expr {$count - $taken_east - 1}]]
          incr taken_east $segment
        }
        set order [gate_groups [stripe_order $part $band]]
        set last [stitch $index $order $scan_segment_clock]

        # the slice's scan input leaves the port, which the RTL tied to it, for the segment's last flop
        set pin [$inst findITerm "scan_in\[$chain\]"]
        if {$pin eq "NULL"} {
          error "scan stitch: no pin scan_in\[$chain\] on [$inst getName]"
        }
        $pin disconnect
        $pin connect $last
        puts "scan chain $index: [llength $order] flops on $scan_segment_clock, then [$inst getName] chain $chain"
        incr stitched [llength $order]
      }
    }
  }
  dict set flops $scan_segment_clock [lrange $members $taken_west end-$taken_east]
}

# chains of top flops only, per clock domain, never mixed, each in its own stripe of the die
foreach {port chain_ports} $scan_chains {
  if {![dict exists $flops $port]} {
    error "scan stitch: no scan flop on clock port $port"
  }
  set members [x_order [dict get $flops $port]]
  set count [llength $chain_ports]
  set total [llength $members]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set order [gate_groups [stripe_order [lrange $members $first $last] $band]]
    set index [lindex $chain_ports $chain]
    end_at_port $index [stitch $index $order $port]
    puts "scan chain $index: [llength $order] flops on $port"
    incr stitched [llength $order]
    if {[llength $scan_slices] == 0} {
      lappend chain_lengths "chain $index [llength $order]"
    }
  }
}

# chain lengths for the level above
if {[llength $scan_slices] == 0} {
  set handle [open $build/scan_chains.txt w]
  puts $handle [join $chain_lengths \n]
  close $handle
}
puts "scan stitch: $stitched flops, [dict size $first_stages] synchronizer first stages"
save_stage 6_stitch
