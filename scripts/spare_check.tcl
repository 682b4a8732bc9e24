# run by the router from the project's root with DESIGN, BUILD_DIR and REPORT set, on BUILD_DIR/STAGE.odb
# (final/final unless STAGE says otherwise); CASE names a script that is sourced after loading, for the bad
# inputs kept under tests/cases/spare_bad; SPARES_USED names the list of spares that a metal-only change
# connected, read after the case, which may point it at an edited copy
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set report_file $::env(REPORT)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final/final"}]

# targets
set least_share 0.015
set most_share 0.025
set reach_limit 25.0
set cluster_mix {
  tie TIELOx1 inv_0 INVx1 inv_1 INVx1 buf BUFx2 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1
  and2 AND2x2 or2 OR2x2 aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 oai22 OAI22x1 nand3 NAND3x1 nor3 NOR3x1
  xor2 XOR2x1 flop SDFHx1
}
set flavor _ASAP7_75t_R
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
# at most this many lines of one kind of fault are printed
set shown 5

# the flop joins its cluster after the clock tree
if {[regexp {^([0-9]+)_} [file tail $stage] -> number] && $number < 8} {
  dict unset cluster_mix flop
}

set failures {}
set figures {}
proc fail {part text} {
  lappend ::failures "$part: $text"
  puts "FAIL: $part: $text"
}
proc figure {key value} {
  lappend ::figures "$key $value"
  puts "$key $value"
}
proc pass {part text} {
  puts "pass: $part: $text"
}
proc finish {} {
  file mkdir [file dirname $::report_file]
  set handle [open $::report_file w]
  foreach line $::figures {
    puts $handle $line
  }
  foreach text $::failures {
    puts $handle "fail $text"
  }
  puts $handle "result [expr {[llength $::failures] ? "fail" : "pass"}]"
  close $handle
  puts "report: $::report_file"
  exit [expr {[llength $::failures] ? 1 : 0}]
}
proc um {value} {
  expr {$value / double($::dbu)}
}
# faults of one kind: the first few in full, then their number
proc faults {part kind texts} {
  foreach text [lrange $texts 0 [expr {$::shown - 1}]] {
    fail $part $text
  }
  if {[llength $texts] > $::shown} {
    fail $part "[llength $texts] $kind in all"
  }
}

proc measure {} {
  global design stage block dbu
  set database $::build/$stage.odb
  if {![file exists $database]} {
    fail run "no database $database"
    return
  }
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[$block getName] ne $design} {
    fail run "$database holds [$block getName], not $design"
    return
  }
  if {[info exists ::env(CASE)]} {
    puts "case: $::env(CASE)"
    uplevel #0 [list source $::env(CASE)]
  }
  figure design $design
  figure stage $stage

  # spares used by a metal-only change: instance, cell, lower-left corner in um, then PIN=NET for every signal pin
  set used [dict create]
  set used_file [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
  if {$used_file ne ""} {
    if {[catch {open $used_file} handle]} {
      fail used "cannot read the list of used spares: $handle"
    } else {
      set number 0
      foreach line [split [read $handle] \n] {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        set words [regexp -all -inline {\S+} $line]
        lassign $words name cell x y
        set pins [dict create]
        set readable [expr {[llength $words] > 4 && [string is double -strict $x] && [string is double -strict $y]}]
        foreach word [lrange $words 4 end] {
          if {![regexp {^([^=]+)=(\S+)$} $word -> pin net] || [dict exists $pins $pin]} {
            set readable 0
          } else {
            dict set pins $pin $net
          }
        }
        if {!$readable} {
          fail used "unread line $number of $used_file: $line"
        } elseif {[dict exists $used $name]} {
          fail used "$name is listed twice in $used_file"
        } else {
          dict set used $name [list $cell $x $y $pins]
        }
      }
      close $handle
      if {![dict size $used]} {
        fail used "$used_file names no spare"
      }
    }
  }
  # unlisted spares that carry connections are named as such once a list is given
  set unlisted [expr {$used_file eq "" ? "" : ", and the list of used spares does not name it"}]

  # the creation record
  set before [llength $::failures]
  set record [dict create]
  set property [odb::dbStringProperty_find $block spare_places]
  if {$property eq "NULL"} {
    fail place "no spare_places record in the database"
  } else {
    foreach line [split [$property getValue] \n] {
      if {[string trim $line] eq ""} continue
      if {![regexp {^\s*(\S+)\s+(\S+)\s+(-?[0-9]+)\s+(-?[0-9]+)\s+(\S+)\s*$} $line -> name master x y orient]} {
        fail place "unread line in the record: $line"
      } elseif {[dict exists $record $name]} {
        fail place "$name is in the record twice"
      } else {
        dict set record $name [list $master $x $y $orient]
      }
    }
  }
  figure record_lines [dict size $record]

  # the cluster mix, by the record
  set recorded [dict create]
  set unnamed {}
  dict for {name entry} $record {
    if {![regexp {^spare_([0-9]{2,})_(.+)$} $name -> cluster role]} {
      lappend unnamed "$name in the record is not named spare_NN_ROLE"
      continue
    }
    dict set recorded $cluster $role [lindex $entry 0]
  }
  faults place "misnamed lines" $unnamed
  set mix_faults {}
  foreach cluster [lsort [dict keys $recorded]] {
    set roles [dict get $recorded $cluster]
    dict for {role cell} $::cluster_mix {
      if {![dict exists $roles $role]} {
        lappend mix_faults "cluster $cluster has no $role in the record"
      } elseif {[dict get $roles $role] ne "$cell$::flavor"} {
        lappend mix_faults "spare_${cluster}_$role is a [dict get $roles $role] in the record, not $cell$::flavor"
      }
    }
    dict for {role cell} $roles {
      if {![dict exists $::cluster_mix $role]} {
        lappend mix_faults "spare_${cluster}_$role ($cell) is no member of a cluster at $stage"
      }
    }
  }
  faults place "faults of the cluster mix" $mix_faults
  if {[dict size $recorded] == 0} {
    fail place "no cluster in the record"
  }
  figure clusters [dict size $recorded]

  # present and unmoved
  set missing {}
  set moved {}
  set loose {}
  dict for {name entry} $record {
    lassign $entry master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing "$name of the record is not in the database"
      continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne $entry} {
      lappend moved "$name is $now, the record gives $entry"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend loose "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![$inst isDoNotTouch]} {
      lappend loose "$name is not dont_touch"
    }
  }
  set spares [dict create]
  set unrecorded {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![dict exists $record $name]} {
      lappend unrecorded "$name ([[$inst getMaster] getName]) is not in the record"
    }
    if {[regexp {^spare_([0-9]{2,})_(.+)$} $name -> cluster role]} {
      dict set spares $cluster $role $inst
    } else {
      lappend unrecorded "$name is not named spare_NN_ROLE"
    }
  }
  faults place "spares missing" $missing
  faults place "spares moved" $moved
  faults place "spares not fixed and untouchable" $loose
  faults place "spares outside the record" $unrecorded
  set spare_count [tcl::mathop::+ 0 {*}[lmap cluster [dict keys $spares] {dict size [dict get $spares $cluster]}]]
  figure spares $spare_count
  figure spares_used [dict size $used]
  if {[llength $::failures] == $before} {
    pass place "[dict size $record] spares as recorded, fixed and dont_touch"
  }

  # used: each listed spare where the record put it, carrying exactly the listed connections and driving a load
  set used_faults {}
  dict for {name entry} $used {
    lassign $entry cell x y pins
    if {![dict exists $record $name]} {
      lappend used_faults "$name of the list is not in the record"
      continue
    }
    lassign [dict get $record $name] master record_x record_y
    if {$cell ne $master} {
      lappend used_faults "$name is a $cell in the list, the record gives $master"
    }
    if {round($x * $dbu) != $record_x || round($y * $dbu) != $record_y} {
      lappend used_faults [format "%s is at (%s, %s) in the list, the record gives (%.3f, %.3f)" $name $x $y \
        [um $record_x] [um $record_y]]
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set tie [expr {[regexp {^spare_([0-9]{2,})_} $name -> cluster] ? "spare_${cluster}_tie_lo" : ""}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set on [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {![dict exists $pins $pin]} {
        lappend used_faults "$name/$pin is on $on, and the list gives no net for it"
      } else {
        if {$on ne [dict get $pins $pin]} {
          lappend used_faults "$name/$pin is on $on, the list gives [dict get $pins $pin]"
        }
        dict unset pins $pin
      }
      if {[$iterm isInputSignal] && $on eq $tie} {
        lappend used_faults "$name/$pin is still on its tie net $tie"
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" &&
          [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        lappend used_faults "$name/$pin drives $on, which loads nothing"
      }
    }
    foreach pin [dict keys $pins] {
      lappend used_faults "$name has no signal pin $pin, which the list gives"
    }
  }
  faults used "faults of the used spares" $used_faults
  if {[dict size $used] && ![llength $used_faults]} {
    pass used "[dict size $used] listed spares as recorded, with exactly their listed connections"
  }

  # tied: every input of an unused spare on the cluster's tie net, driven by its tie cell alone and loading
  # nothing outside its cluster
  set tie_faults {}
  dict for {cluster roles} $spares {
    set prefix spare_${cluster}_
    set net [$block findNet ${prefix}tie_lo]
    if {$net eq "NULL"} {
      lappend tie_faults "no tie net ${prefix}tie_lo"
      continue
    }
    if {![$net isDoNotTouch]} {
      lappend tie_faults "${prefix}tie_lo is not dont_touch"
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        lappend drivers [$inst getName]
      } elseif {![string match $prefix* [$inst getName]]} {
        lappend tie_faults "${prefix}tie_lo loads [$inst getName]/[[$iterm getMTerm] getName] outside its cluster"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend tie_faults "${prefix}tie_lo reaches the port [$bterm getName]"
    }
    if {$drivers ne [list ${prefix}tie]} {
      lappend tie_faults "${prefix}tie_lo is driven by {$drivers}, not by ${prefix}tie alone"
    }
    dict for {role inst} $roles {
      if {$role eq "tie" || [dict exists $used [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set on [$iterm getNet]
        if {$on eq "NULL"} {
          lappend tie_faults "[$inst getName]/[[$iterm getMTerm] getName] is on no net$unlisted"
        } elseif {[$on getName] ne "${prefix}tie_lo"} {
          lappend tie_faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$on getName], not ${prefix}tie_lo$unlisted"
        }
      }
    }
  }
  faults tied "tie faults" $tie_faults
  if {![llength $tie_faults]} {
    pass tied "every input of [expr {$spare_count - [dict size $used]}] unused spares on its cluster's tie net,\
      [dict size $spares] tie nets loading their own clusters alone"
  }

  # unloaded outputs
  set loaded {}
  dict for {cluster roles} $spares {
    dict for {role inst} $roles {
      if {$role eq "tie" || [dict exists $used [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads [lmap other [$net getITerms] {
          if {$other eq $iterm} continue
          string cat [[$other getInst] getName]/[[$other getMTerm] getName] [expr {[$other isOutputSignal] ? " (a second driver)" : ""}]
        }]
        foreach bterm [$net getBTerms] {
          lappend loads [$bterm getName]
        }
        if {[llength $loads]} {
          lappend loaded "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName] into [join [lrange $loads 0 2] {, }]$unlisted"
        }
      }
    }
  }
  faults unloaded "loaded spare outputs" $loaded
  if {![llength $loaded]} {
    pass unloaded "no output of an unused spare drives a load"
  }

  # area: the spares over the level's own standard cells without them, taps in, fill and macros out
  set spare_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0.0}]
  figure spare_area_um2 [format %.3f $spare_area]
  figure cell_area_without_spares_um2 [format %.3f $cell_area]
  figure spare_share [format %.4f $share]
  figure limit_spare_share "$::least_share $::most_share"
  if {$share < $::least_share || $share > $::most_share} {
    fail area [format "spares take %.2f%% of the level's own cells, outside %.1f%% to %.1f%%" \
      [expr {100 * $share}] [expr {100 * $::least_share}] [expr {100 * $::most_share}]]
  } else {
    pass area [format "spares take %.2f%% of the level's own cells" [expr {100 * $share}]]
  }

  # reach: each cell's centre to the centre of the nearest cluster's box
  set centres {}
  dict for {cluster roles} $spares {
    set boxes [lmap inst [dict values $roles] {$inst getBBox}]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lappend centres [list $cluster [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]]]
  }
  set cells 0
  set beyond 0
  set worst -1.0
  set worst_cell ""
  set worst_cluster ""
  set far {}
  set unplaced {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $::physical_types} continue
    incr cells
    if {![$inst isPlaced]} {
      lappend unplaced "[$inst getName] is not placed"
      continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set nearest Inf
    set nearest_cluster ""
    foreach centre $centres {
      lassign $centre cluster cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_cluster $cluster
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
      set worst_cluster $nearest_cluster
    }
    if {$nearest > $::reach_limit} {
      incr beyond
      lappend far [list $nearest [format "%s at (%.2f, %.2f) is %.2f um from the nearest cluster" [$inst getName] $x $y $nearest]]
    }
  }
  faults reach "cells not placed" $unplaced
  figure reach_cells $cells
  if {![llength $centres]} {
    fail reach "no cluster to measure from"
    return
  }
  figure reach_worst_um [format %.2f $worst]
  figure reach_worst_cell "$worst_cell spare_${worst_cluster}"
  figure reach_beyond $beyond
  figure limit_reach_um $::reach_limit
  faults reach "cells beyond $::reach_limit um" [lmap entry [lsort -real -decreasing -index 0 $far] {lindex $entry 1}]
  if {$beyond == 0 && ![llength $unplaced]} {
    pass reach [format "%d cells within %.2f um of a cluster (%s, from spare_%s)" $cells $worst $worst_cell $worst_cluster]
  }

  # the spares of an unedited database, for the integration notes' table, which shows every spare tied
  if {![info exists ::env(CASE)] && ![dict size $used] && ![llength $::failures]} {
    set handle [open [file rootname $::report_file]_cells.txt w]
    foreach cluster [lsort [dict keys $spares]] {
      foreach role [dict keys $::cluster_mix] {
        set inst [dict get $spares $cluster $role]
        lassign [$inst getLocation] x y
        puts $handle [format "%s %s %.3f %.3f %s spare_%s_tie_lo" [$inst getName] [[$inst getMaster] getName] \
          [um $x] [um $y] [$inst getOrient] $cluster]
      }
    }
    close $handle
  }
}

# a check that stops fails with its reason
if {[catch measure message]} {
  fail run "stopped: $message"
}
finish
