# checks a placed level and its flow settings against the floorplan and scan targets of the specification;
# run in openroad from the project's root with DESIGN, BUILD_DIR, PLATFORM_DIR and STAGE set; CASE names a
# script that is sourced after loading, for the bad inputs kept under tests/cases/floorplan_bad
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set stage $::env(STAGE)

# a stage of the flow, or the final database (STAGE=final/final), which the last stage's report describes
set stage_name [file tail $stage]
set stage_report [expr {$stage eq "final/final" ? "12_final" : $stage}]
set slice_build [expr {[info exists ::env(BLOCK_DIRS)] ? [lindex $::env(BLOCK_DIRS) 0] : "build/nac_slice"}]

# targets
set target_utilization 0.53
# the top's outline holds the routed block at the target, so its placed design is short of it by what the
# clock tree, hold repair and routing add later; a slice is sized at the target from its synthesized cells
# and placement adds to it
set utilization_growth 0.04
set least_halo 2.0
set most_slice_channel 12.0
# the slice's logic region between the session ways that face it
set least_logic_width 20.0
set target_chains [dict create nac_slice {clk 4} nac_top {clk_core 19 clk_fabric 1}]
# chains of one clock through both levels may differ by the rounding of the segments
set chain_balance 0.01
set limits_file signoff/$design.limits.toml

set failures 0
proc fail {text} {
  puts "FAIL: $text"
  incr ::failures
}
proc pass {text} {
  puts "pass: $text"
}

source flow/$design/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
if {$design eq "nac_top"} {
  read_lef $slice_build/views/nac_slice.lef
}
read_def $build/$stage.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]

if {[info exists ::env(CASE)]} {
  puts "case: $::env(CASE)"
  source $::env(CASE)
}

proc um {value} {
  expr {$value / double($::dbu)}
}

# routing layers: the flow's signal layers end at the limits' top layer
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp -line {^top_layer\s*=\s*"(M[0-9])"} $limits -> top_layer]} {
  fail "no top_layer in $limits_file"
  set top_layer M0
}
if {![regexp {^M([0-9])-M([0-9])$} $signal_layers -> lowest highest]} {
  fail "signal layers '$signal_layers' are not a range"
} elseif {"M$highest" ne $top_layer} {
  fail "signal layers $signal_layers end at M$highest, the limit is $top_layer"
} else {
  pass "signal layers $signal_layers end at $top_layer"
}
if {![regexp -line {^top_supply_layer\s*=\s*"(M[0-9])"} $limits -> top_supply_layer]} {
  fail "no top_supply_layer in $limits_file"
  set top_supply_layer M0
}
set above 0
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply_layer : $top_layer}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[string range $layer 1 end] > [string range $limit 1 end]} {
        incr above
        if {$above <= 5} {
          fail "pin [$bterm getName] is on $layer, above $limit"
        }
      }
    }
  }
}
if {$above == 0} {
  pass "pins end at $top_layer, supply pins at $top_supply_layer"
}

# utilization: standard cells with taps, and SRAMs, over the core; a slice counts with its own cells and SRAMs
set cell_area 0.0
set macro_area 0.0
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "nac_slice"} {
    lappend slices $inst
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {$cell_area + $macro_area}]
if {[llength $slices]} {
  set handle [open $slice_build/reports/$stage_report.txt]
  set slice_report [read $handle]
  close $handle
  if {![regexp -line {^cell_area_um2 ([0-9.]+)} $slice_report -> slice_cells] ||
      ![regexp -line {^macro_area_um2 ([0-9.]+)} $slice_report -> slice_srams]} {
    fail "no slice areas in $slice_build/reports/$stage_report.txt"
    set slice_cells 0
    set slice_srams 0
  }
  set used [expr {$used + [llength $slices] * ($slice_cells + $slice_srams)}]
}
set measured [expr {$used / ($width * $height)}]
if {[info exists utilization] && $utilization != $target_utilization} {
  fail "the flow sizes the outline for $utilization, the target is $target_utilization"
}

# outline: the die area that the limits fix at RTL freeze
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {![regexp {\[\[goal\]\]\s*figure\s*=\s*"die_area_um2"\s*min\s*=\s*([0-9.]+)\s*max\s*=\s*([0-9.]+)} $limits -> least most]} {
  fail "no die_area_um2 goal in $limits_file"
} elseif {$die_area < $least || $die_area > $most} {
  fail [format "die area %.1f um2, the outline fixed at RTL freeze gives %s to %s" $die_area $least $most]
} else {
  pass [format "die area %.1f um2 (%.3f x %.3f um) within %s to %s" $die_area [um [$die dx]] [um [$die dy]] $least $most]
}
if {abs($measured - $target_utilization) > $utilization_growth} {
  fail [format "utilization %.3f, the target is %.2f within %.2f of growth" $measured $target_utilization $utilization_growth]
} else {
  pass [format "utilization %.3f against %.2f" $measured $target_utilization]
}

# macros: R0 or MY, on the placement grid, inside the core, halos free of cells
if {$macro_halo < $least_halo} {
  fail "the flow's halo of $macro_halo um is under $least_halo um"
}
set site_width 0.054
set row_height 0.27
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "$name is placed $orient, not R0 or MY"
  }
  set box [$inst getBBox]
  set x [um [expr {[$box xMin] - [$core xMin]}]]
  set y [um [expr {[$box yMin] - [$core yMin]}]]
  if {abs($x / $site_width - round($x / $site_width)) > 1e-3 || abs($y / $row_height - round($y / $row_height)) > 1e-3} {
    fail "$name at ($x, $y) is off the placement grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
}
set halo [expr {round($least_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      if {$intruders < 5} {
        fail "[$inst getName] lies within $least_halo um of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $least_halo um of [llength $macros] macros"
} else {
  fail "$intruders cells in the halos"
}

# the side of the core that a pin is on
proc side {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {[$box yMin] <= [$core yMin]} { return south }
  if {[$box yMax] >= [$core yMax]} { return north }
  if {[$box xMin] <= [$core xMin]} { return west }
  if {[$box xMax] >= [$core xMax]} { return east }
  return inside
}
proc centre_x {bterm} {
  set box [$bterm getBBox]
  um [expr {([$box xMin] + [$box xMax]) / 2 - [[[ord::get_db_block] getCoreArea] xMin]}]
}
proc pins_on {pattern want {from ""} {to ""}} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    incr count
    set where [side $bterm]
    set x [centre_x $bterm]
    if {$where ne $want} {
      fail "pin [$bterm getName] is on the $where edge, not $want"
    } elseif {$from ne "" && ($x < $from || $x > $to)} {
      fail [format "pin %s at x %.2f is outside %.2f to %.2f on the %s edge" [$bterm getName] $x $from $to $want]
    }
  }
  if {$count == 0} {
    fail "no pin matches $pattern"
  }
  return $count
}

# pin places: every signal pin where the table of the released layout has it, on its layer and at its size
set pin_table flow/$design/pin_places.txt
set table_pins 0
set moved_pins 0
if {![file exists $pin_table]} {
  fail "no pin table $pin_table"
} else {
  set handle [open $pin_table]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 6} {
      fail "unread line in $pin_table: $line"
      continue
    }
    lassign $line name layer x y pin_width pin_height
    incr table_pins
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "pin $name of $pin_table is no port"
      continue
    }
    set box [$bterm getBBox]
    set shape_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set place [list [format %.3f [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]] [format %.3f [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]] \
      [format %.3f [um [$box dx]]] [format %.3f [um [$box dy]]]]
    if {$shape_layer ne $layer || $place ne [list [format %.3f $x] [format %.3f $y] [format %.3f $pin_width] [format %.3f $pin_height]]} {
      fail "pin $name is on $shape_layer at $place, the table gives $layer at $x $y $pin_width $pin_height"
      incr moved_pins
    }
  }
  close $handle
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins != $table_pins} {
    fail "$signal_pins signal pins, the table gives $table_pins"
  } elseif {$moved_pins == 0} {
    pass "$table_pins pins at the places of $pin_table"
  }
}

# the pin channels of a slice and the channels between slices at the top
if {$design eq "nac_slice"} {
  foreach pattern {desc_*} {
    pins_on $pattern south
  }
  foreach pattern {res_* evt_* cmd_* rsp_* tick* evt_credit} {
    pins_on $pattern east
  }
  pins_on clk north [expr {$width / 2 - 1}] [expr {$width / 2 + 1}]

  # macros of one kind in pairs at the same height, the west one mirrored and the east one in R0, so that their
  # pins face each other across the gap between them; returns the gaps
  proc facing_pairs {macros master} {
    set gaps {}
    foreach west $macros {
      if {[[$west getMaster] getName] ne $master} continue
      set west_box [$west getBBox]
      set nearest ""
      foreach east $macros {
        set east_box [$east getBBox]
        if {$east eq $west || [$east_box yMin] >= [$west_box yMax] || [$east_box yMax] <= [$west_box yMin]} continue
        if {[$east_box xMin] < [$west_box xMax]} continue
        if {$nearest eq "" || [$east_box xMin] < [[$nearest getBBox] xMin]} {
          set nearest $east
        }
      }
      if {$nearest eq "" || [[$nearest getMaster] getName] ne $master || [[$nearest getBBox] yMin] != [$west_box yMin]} continue
      if {[$west getOrient] ne "MY" || [$nearest getOrient] ne "R0"} {
        fail "[$west getName] and [$nearest getName] do not face each other"
        continue
      }
      lappend gaps [list [$west getName] [$nearest getName] [um [expr {[[$nearest getBBox] xMin] - [$west_box xMax]}]]]
    }
    return $gaps
  }

  # timer banks face each other across the pin channel
  set faced 0
  foreach pair [facing_pairs $macros fakeram7_256x32] {
    lassign $pair west east gap
    if {abs($gap - $pin_channel) > 0.5} {
      fail "pin channel of [format %.2f $gap] um between $west and $east, the flow's is $pin_channel um"
    } else {
      incr faced
    }
  }
  if {$faced == 2} {
    pass "4 timer banks face each other in pairs across the pin channel"
  } else {
    fail "$faced of 2 pairs of timer banks face each other across the pin channel"
  }

  # session ways face the logic region from both sides, and the reset and ready pins lie over it
  set faced 0
  set logic_west ""
  set logic_east ""
  foreach pair [facing_pairs $macros fakeram_256x64] {
    lassign $pair west east gap
    if {$gap < $least_logic_width} {
      fail "logic region of [format %.2f $gap] um between $west and $east, under $least_logic_width um"
      continue
    }
    incr faced
    set logic_west [um [expr {[[[$block findInst $west] getBBox] xMax] - [$core xMin]}]]
    set logic_east [um [expr {[[[$block findInst $east] getBBox] xMin] - [$core xMin]}]]
  }
  if {$faced == 2} {
    pass "4 session ways face the logic region in pairs"
    foreach pin {rst_n desc_ready} {
      set x [centre_x [$block findBTerm $pin]]
      if {$x < $logic_west + $macro_halo || $x > $logic_east - $macro_halo} {
        fail [format "pin %s at x %.2f is not over the logic region (%.2f to %.2f um)" $pin $x [expr {$logic_west + $macro_halo}] [expr {$logic_east - $macro_halo}]]
      } else {
        pass [format "pin %s at x %.2f is over the logic region" $pin $x]
      }
    }
  } else {
    fail "$faced of 2 pairs of session ways face the logic region"
  }
} else {
  set third [expr {$width / 3}]
  pins_on verdict* north $third [expr {2 * $third}]
  pins_on ahb_* north $third [expr {2 * $third}]
  pins_on irq north $third [expr {2 * $third}]
  foreach pattern {clk_core clk_fabric rst_core_n rst_fabric_n} {
    pins_on $pattern north [expr {$width / 2 - 5}] [expr {$width / 2 + 5}]
  }
  foreach bterm [$block getBTerms] {
    if {![regexp {^(scan_|test_mode)} [$bterm getName]]} continue
    set x [centre_x $bterm]
    if {[side $bterm] ne "north" || ($x > $third && $x < 2 * $third)} {
      fail "pin [$bterm getName] is not on the north edge outside its central third"
    }
  }

  # slices west to east, the right pair mirrored, channels at most 12 um
  set ordered [lsort -integer -index 0 [lmap inst $slices { list [[$inst getBBox] xMin] $inst }]]
  set previous ""
  foreach item $ordered want {R0 R0 MY MY} index {0 1 2 3} {
    set inst [lindex $item 1]
    if {[$inst getOrient] ne $want} {
      fail "slice [$inst getName] is placed [$inst getOrient], not $want"
    }
    set box [$inst getBBox]
    pins_on "desc${index}_*" south [um [expr {[$box xMin] - [$core xMin]}]] [um [expr {[$box xMax] - [$core xMin]}]]
    if {$previous ne "" && $index != 2} {
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      if {$gap > $most_slice_channel} {
        fail "channel of [format %.2f $gap] um west of [$inst getName]"
      }
    }
    set previous $box
  }
  if {[llength $slices] != 4} {
    fail "[llength $slices] slices, not 4"
  }
}

# scan: chains by clock domain, each from its scan_in to its scan_out, every scan flop on one chain
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$candidate getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next $input
            break
          }
        }
      }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}
# a flop whose data come from a flop of another clock within a few gates
proc crosses {flop} {
  set own [clock_port [$flop findITerm CLK]]
  set front [list [$flop findITerm D]]
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach pin $front {
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} continue
        set inst [$candidate getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          set clock [$inst findITerm CLK]
          if {$clock ne "NULL" && [clock_port $clock] ne $own} {
            return 1
          }
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set front $next
  }
  return 0
}
# what drives a scan net, through buffers and inverters: {flop INST}, {port NAME}, {block INST PIN} or empty
proc scan_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] isBlock]} {
      return [list block $inst [[$driver getMTerm] getName]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [list cell [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
# spare cells stand apart from the full-scan rule, since a spare flop keeps every input on its cluster's tie net
# until a metal-only change uses it; a plain flop under the spare prefix still fails
set scan_flops 0
set plain_flops 0
set spare_gates 0
set spare_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] && ![regexp {^DFF} $name]} {
    if {[string match SDFH* $name]} {
      incr spare_flops
    } else {
      incr spare_gates
    }
  } elseif {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[regexp {^DFF} $name] && ![regexp {^DFFASR} $name]} {
    incr plain_flops
    if {$plain_flops <= 5} {
      fail "[$inst getName] ($name) is neither a scan flop nor a synchronizer flop"
    }
  }
}

# a slice's chains as its own check traced them
set slice_chain [dict create]
if {[llength $scan_slices]} {
  set traced $slice_build/reports/scan_chains_$stage_name.txt
  if {![file exists $traced]} {
    fail "no traced slice chains in $traced"
  } else {
    set handle [open $traced]
    foreach line [split [string trim [read $handle]] \n] {
      if {![regexp {^chain ([0-9]+) length ([0-9]+)$} $line -> index length]} {
        fail "unread line in $traced: $line"
        continue
      }
      dict set slice_chain $index $length
    }
    close $handle
  }
}
set through [dict create]
dict for {name indexes} $scan_slices {
  foreach index $indexes chain {0 1 2 3} {
    dict set through $index [list $name $chain]
  }
}

set chained 0
set spare_chained 0
set domains {}
set lengths {}
set traced_lines {}
set plan $scan_chains
if {[dict size $through]} {
  lappend plan $scan_segment_clock [lsort -integer [dict keys $through]]
}
foreach {port indexes} $plan {
  foreach index $indexes {
    set in [$block findBTerm "scan_in\[$index\]"]
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$in eq "NULL" || $out eq "NULL"} {
      fail "no scan_in or scan_out \[$index\]"
      continue
    }
    # walk back from scan_out through buffers and inverters that repair may have put in, and through a
    # slice by its traced chain
    set length 0
    set own 0
    set passed {}
    set last ""
    set source [scan_source [$out getNet]]
    while {$source ne "" && [lindex $source 0] in {flop block}} {
      set inst [lindex $source 1]
      if {[lindex $source 0] eq "block"} {
        set pin [lindex $source 2]
        if {![regexp {^scan_out\[([0-9]+)\]$} $pin -> chain] || ![dict exists $slice_chain $chain]} {
          fail "chain $index reaches [$inst getName] at $pin, which ends no traced chain"
          break
        }
        set domain [clock_port [$inst findITerm clk]]
        if {$domain ne $port} {
          fail "chain $index on $port passes [$inst getName] on $domain"
        }
        lappend passed [list [$inst getName] $chain]
        incr length [dict get $slice_chain $chain]
        set source [scan_source [[$inst findITerm "scan_in\[$chain\]"] getNet]]
        continue
      }
      if {$last eq ""} {
        set last $inst
      }
      set domain [clock_port [$inst findITerm CLK]]
      if {$domain ne $port} {
        fail "chain $index on $port holds [$inst getName] of $domain"
      }
      incr length
      incr own
      if {[string match spare_* [$inst getName]]} {
        incr spare_chained
      }
      if {$length > 1000000} break
      set source [scan_source [[$inst findITerm SI] getNet]]
    }
    if {$source ne [list port "scan_in\[$index\]"]} {
      fail "chain $index from scan_out\[$index\] does not start at scan_in\[$index\] ($source)"
    }
    set want [expr {[dict exists $through $index] ? [list [dict get $through $index]] : {}}]
    if {$passed ne $want} {
      fail "chain $index passes slices {$passed}, the stitch plan is {$want}"
    }
    if {[llength $want] && $own == 0} {
      fail "chain $index has no top segment ahead of its slice"
    }
    if {$length == 0} {
      fail "chain $index holds no flop"
    } elseif {$last ne "" && [crosses $last]} {
      fail "chain $index ends on [$last getName], which takes its data from another clock"
    }
    incr chained $own
    dict incr domains $port
    dict lappend lengths $port $length
    lappend traced_lines "chain $index length $length"
    puts "chain $index: $length flops on $port, $own of this level[expr {[llength $passed] ? " ahead of [lindex $passed 0 0] chain [lindex $passed 0 1]" : ""}]"
  }
}
dict for {port count} [dict get $target_chains $design] {
  if {![dict exists $domains $port] || [dict get $domains $port] != $count} {
    fail "[expr {[dict exists $domains $port] ? [dict get $domains $port] : 0}] chains on $port, the target is $count"
  }
}
if {[dict size $domains] != [dict size [dict get $target_chains $design]]} {
  fail "chains on [dict keys $domains], the targets are on [dict keys [dict get $target_chains $design]]"
}
dict for {port list} $lengths {
  set mean [expr {double([tcl::mathop::+ {*}$list]) / [llength $list]}]
  set spread [expr {max([tcl::mathfunc::max {*}$list] - $mean, $mean - [tcl::mathfunc::min {*}$list])}]
  if {$spread > $chain_balance * $mean} {
    fail [format "chains on %s are %s flops long, more than %.0f%% from their mean of %.1f" $port [join $list {, }] [expr {100 * $chain_balance}] $mean]
  } else {
    pass [format "%d chains on %s within %.1f flops of their mean of %.1f" [llength $list] $port $spread $mean]
  }
}
if {$chained - $spare_chained != $scan_flops} {
  fail "[expr {$chained - $spare_chained}] of $scan_flops scan flops are on a chain"
} else {
  pass "$scan_flops scan flops on [dict size $through] + [llength [join [dict values $scan_chains]]] chains"
}
puts "spare cells, apart from the full-scan rule: $spare_gates gates and $spare_flops flops, $spare_chained of them on a chain"

# the traced lengths, for the level above, from an unedited design only
if {![info exists ::env(CASE)]} {
  file mkdir $build/reports
  set handle [open $build/reports/scan_chains_$stage_name.txt w]
  puts $handle [join $traced_lines \n]
  close $handle
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: PASS"
