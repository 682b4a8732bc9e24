# spare clusters for metal-only changes: gates after global placement, the flop after the clock tree

set spare_prefix spare_
set spare_mix {
  tie TIELOx1 inv_0 INVx1 inv_1 INVx1 buf BUFx2 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1
  and2 AND2x2 or2 OR2x2 aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 oai22 OAI22x1 nand3 NAND3x1 nor3 NOR3x1
  xor2 XOR2x1 flop SDFHx1
}
set spare_flavor _ASAP7_75t_R
# cells of a cluster are packed into rows of at most this width (um)
set spare_row_width 4.0
# farthest that a cluster may land from its target (um)
set spare_search 30.0

proc spare_master {cell} {
  set master [[ord::get_db] findMaster $cell$::spare_flavor]
  if {$master eq "NULL"} {
    error "spares: no cell $cell$::spare_flavor"
  }
  return $master
}

# placement grid of a box: columns by rows of targets at the centres of equal cells
proc spare_grid {x_min y_min x_max y_max columns rows} {
  set targets {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      lappend targets [expr {$x_min + ($column + 0.5) * ($x_max - $x_min) / $columns}] \
        [expr {$y_min + ($row + 0.5) * ($y_max - $y_min) / $rows}]
    }
  }
  return $targets
}

# occupied spans of each row, from fixed instances with their halos and from placement blockages
proc spare_row_spans {all_instances} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {!$all_instances && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach other $boxes {
      lassign $other x0 y0 x1 y1
      if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
      lappend spans [list $x0 $x1]
    }
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] $spans]
  }
  # by left edge, then height, so that a stack of rows is a run of neighbours in the list
  return [lsort -integer -index 1 [lsort -integer -index 2 $rows]]
}

proc spare_free {spans x0 x1} {
  foreach span $spans {
    if {[lindex $span 1] > $x0 && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

# the legal origin nearest the target for a stack of rows of the given widths: consecutive rows of one site grid,
# each free over its width
proc spare_site {rows site target_x target_y widths} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tx [expr {round($target_x * $dbu)}]
  set ty [expr {round($target_y * $dbu)}]
  set reach [expr {round($::spare_search * $dbu)}]
  set count [llength $widths]
  set order {}
  for {set index 0} {$index + $count <= [llength $rows]} {incr index} {
    set y [lindex $rows $index 2]
    if {abs($y - $ty) > $reach} continue
    lappend order [list [expr {abs($y - $ty)}] $index]
  }
  set best {}
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry distance_y index
    if {[llength $best] && $distance_y >= [lindex $best 0]} break
    set stack [lrange $rows $index [expr {$index + $count - 1}]]
    set x_min [lindex $stack 0 1]
    set x_max [lindex $stack 0 3]
    set adjacent 1
    set previous_top [lindex $stack 0 2]
    foreach entry_row $stack {
      lassign $entry_row row row_x0 row_y0 row_x1 row_y1
      if {$row_x0 != $x_min || $row_y0 != $previous_top} {
        set adjacent 0
        break
      }
      set previous_top $row_y1
      set x_max [expr {min($x_max, $row_x1)}]
    }
    if {!$adjacent} continue
    set width [expr {round([tcl::mathfunc::max {*}$widths] * $dbu)}]
    set first [expr {int(ceil(double($tx - $width / 2 - $x_min) / $site))}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      foreach sign {1 -1} {
        set x [expr {$x_min + ($first + $sign * $step) * $site}]
        if {$x < $x_min} continue
        set fits 1
        foreach entry_row $stack row_width $widths {
          set x1 [expr {$x + round($row_width * $dbu)}]
          if {$x1 > $x_max || ![spare_free [lindex $entry_row 5] $x $x1]} {
            set fits 0
            break
          }
        }
        if {!$fits} continue
        set distance [expr {abs($x + $width / 2 - $tx) + $distance_y}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $index $x]
        }
        break
      }
      if {[llength $best] && $step * $site > [lindex $best 0]} break
    }
  }
  if {![llength $best]} {
    error [format "spares: no room for a cluster within %.0f um of (%.1f, %.1f)" $::spare_search $target_x $target_y]
  }
  return [lrange $best 1 2]
}

proc spare_record {lines} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block spare_places]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block spare_places [join $lines \n]
  } else {
    $property setValue [join [concat [split [$property getValue] \n] $lines] \n]
  }
}

proc spare_place {inst row x} {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return [list [$inst getName] [[$inst getMaster] getName] $x [[$row getBBox] yMin] [$inst getOrient]]
}

proc spare_tie {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}

# targets in a slice: three in each SRAM pin channel, one at the height of the routing band between the SRAM rows
# and one a third of the way from either end of the core to it, which leaves the ends and the gaps equally far from
# a cluster, and a grid over the logic region east of the SRAMs
proc spare_targets_slice {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set targets {}
  # the logic region starts at the east edge of the session ways that face it from the west
  set macro_east [$core xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
      set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}]
    }
  }
  foreach region [$block getRegions] {
    if {![string match channel* [$region getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set band_bottom [$box yMin]
    set band_top [$box yMax]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set macro [$inst getBBox]
      if {[$macro xMax] < [$box xMin] - 5 * $dbu || [$macro xMin] > [$box xMax] + 5 * $dbu} continue
      if {[$macro yMax] <= $middle} {
        set band_bottom [expr {max($band_bottom, [$macro yMax])}]
      } elseif {[$macro yMin] >= $middle} {
        set band_top [expr {min($band_top, [$macro yMin])}]
      }
    }
    set band [expr {($band_bottom + $band_top) / 2.0 / $dbu}]
    set bottom [expr {[$core yMin] / double($dbu)}]
    set top [expr {[$core yMax] / double($dbu)}]
    lappend targets $x [expr {$bottom + ($band - $bottom) / 3}] $x $band $x [expr {$top - ($top - $band) / 3}]
  }
  set x_min [expr {$macro_east / double($dbu)}]
  set x_max [expr {[$core xMax] / double($dbu)}]
  set y_min [expr {[$core yMin] / double($dbu)}]
  set y_max [expr {[$core yMax] / double($dbu)}]
  set columns [expr {int(ceil(($x_max - $x_min) / $::spare_pitch))}]
  set rows [expr {int(ceil(($y_max - $y_min) / $::spare_pitch))}]
  concat $targets [spare_grid $x_min $y_min $x_max $y_max $columns $rows]
}

# targets at the top: a row along each of the north and south strips, a column in each narrow channel between
# slices, and a grid over the spine, the wide gap between the inner slices
proc spare_targets_top {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set slices {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      set box [$inst getBBox]
      lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  set x_min [expr {[$core xMin] / double($dbu)}]
  set x_max [expr {[$core xMax] / double($dbu)}]
  set south [expr {[tcl::mathfunc::min {*}[lmap box $slices {lindex $box 1}]] / double($dbu)}]
  set north [expr {[tcl::mathfunc::max {*}[lmap box $slices {lindex $box 3}]] / double($dbu)}]
  set columns [expr {int(ceil(($x_max - $x_min) / $::spare_strip_pitch))}]
  set targets [concat [spare_grid $x_min [expr {[$core yMin] / double($dbu)}] $x_max $south $columns 1] \
    [spare_grid $x_min $north $x_max [expr {[$core yMax] / double($dbu)}] $columns 1]]
  foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
    set gap_min [expr {[lindex $left 2] / double($dbu)}]
    set gap_max [expr {[lindex $right 0] / double($dbu)}]
    if {$gap_max - $gap_min < $::spare_strip_pitch} {
      set targets [concat $targets [spare_grid $gap_min $south $gap_max $north 1 $::spare_channel_clusters]]
    } else {
      lassign $::spare_spine_grid columns rows
      set targets [concat $targets [spare_grid $gap_min $south $gap_max $north $columns $rows]]
    }
  }
  return $targets
}

# one cluster at each target: tie cell and gates packed in rows and fixed, every gate input on the tie, and a
# hard blockage on the flop's site until the tree is built
proc create_spare_clusters {targets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set rows [spare_row_spans 0]
  set lines {}
  set sites {}
  set count 0
  foreach {x y} $targets {
    set name [format "%s%02d" $::spare_prefix $count]
    set stacks {{}}
    set widths {0}
    foreach {role cell} $::spare_mix {
      set width [expr {[[spare_master $cell] getWidth] / double($dbu)}]
      if {[lindex $widths end] + $width > $::spare_row_width} {
        lappend stacks {}
        lappend widths 0
      }
      lset stacks end [concat [lindex $stacks end] [list $role $cell]]
      lset widths end [expr {[lindex $widths end] + $width}]
    }
    lassign [spare_site $rows $site_width $x $y $widths] index origin
    set tie_net [odb::dbNet_create $block ${name}_tie_lo]
    set boxes {}
    foreach stack $stacks entry [lrange $rows $index [expr {$index + [llength $stacks] - 1}]] {
      set row [lindex $entry 0]
      set cursor $origin
      foreach {role cell} $stack {
        set master [spare_master $cell]
        set next [expr {$cursor + [$master getWidth]}]
        set row_y [[$row getBBox] yMin]
        if {$role eq "flop"} {
          odb::dbBlockage_create $block $cursor $row_y $next [expr {$row_y + [$master getHeight]}]
          lappend sites [list $name $cursor $row_y [$row getOrient]]
        } else {
          set inst [odb::dbInst_create $block $master ${name}_$role]
          if {$role eq "tie"} {
            [$inst findITerm L] connect $tie_net
          } else {
            spare_tie $inst $tie_net
          }
          lappend lines [spare_place $inst $row $cursor]
          $inst setDoNotTouch 1
        }
        lappend boxes [list $cursor $row_y $next [expr {$row_y + [$master getHeight]}]]
        set cursor $next
      }
      # the row's spans take the cluster, so that the next one lands beside it
      lset rows $index 5 [concat [lindex $rows $index 5] [list [list $origin $cursor]]]
      incr index
    }
    $tie_net setDoNotTouch 1
    incr count
  }
  spare_record $lines
  odb::dbStringProperty_create $block spare_flop_sites [join $sites \n]
  global_connect
  puts [format "spares: %d clusters of %d cells and a reserved flop site each" $count [expr {[llength $::spare_mix] / 2 - 1}]]
}

# the spare flops on their reserved sites, tied and untouchable, once the tree builder is done with the registers
proc create_spare_flops {} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block spare_flop_sites]
  if {$property eq "NULL"} {
    error "spares: no reserved flop sites in the database"
  }
  set master [spare_master [lindex $::spare_mix [expr {[lsearch -exact $::spare_mix flop] + 1}]]]
  set lines {}
  foreach entry [split [$property getValue] \n] {
    lassign $entry name x y orient
    set removed 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] == $x && [$box yMin] == $y && [$box xMax] == $x + [$master getWidth]} {
        odb::dbBlockage_destroy $blockage
        set removed 1
        break
      }
    }
    if {!$removed} {
      error "spares: no blockage on the flop site of $name"
    }
    set tie_net [$block findNet ${name}_tie_lo]
    if {$tie_net eq "NULL"} {
      error "spares: no tie net ${name}_tie_lo"
    }
    set inst [odb::dbInst_create $block $master ${name}_flop]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $tie_net setDoNotTouch 0
    spare_tie $inst $tie_net
    $tie_net setDoNotTouch 1
    $inst setDoNotTouch 1
    lappend lines [list [$inst getName] [$master getName] $x $y [$inst getOrient]]
  }
  spare_record $lines
  global_connect
  puts "spares: [llength $lines] flops on their reserved sites"
}
