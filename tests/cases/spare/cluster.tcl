# one spare cluster as the flow builds it, added to the loaded block in a row near the middle of the core;
# a case may set spare_prefix or spare_flop_cell first to add a variant
proc add_spare_cluster {prefix flop_cell} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set name ${prefix}99
  set members [list \
    tie TIELOx1 inv_0 INVx1 inv_1 INVx1 buf BUFx2 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 \
    and2 AND2x2 or2 OR2x2 aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 oai22 OAI22x1 nand3 NAND3x1 nor3 NOR3x1 \
    xor2 XOR2x1 flop $flop_cell]
  set width 0
  foreach {suffix cell} $members {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "spare cluster: no cell ${cell}_ASAP7_75t_R"
    }
    incr width [$master getWidth]
  }

  # the row nearest the middle of the core with room beside the macros and their halos; the cells may
  # overlap placed ones, which none of the checks that use a cluster look at
  set clearance [expr {3 * $dbu}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [expr {abs([[$row getBBox] yMin] - $middle)}] $row }]]
  set row ""
  foreach item $rows {
    set candidate [lindex $item 1]
    set box [$candidate getBBox]
    set site_width [[$candidate getSite] getWidth]
    for {set x [expr {[$box xMax] - $width}]} {$x >= [$box xMin]} {incr x [expr {-20 * $site_width}]} {
      set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
      set free 1
      foreach macro $macros {
        if {$x + $width + $clearance > [$macro xMin] && $x - $clearance < [$macro xMax] &&
            [$box yMax] + $clearance > [$macro yMin] && [$box yMin] - $clearance < [$macro yMax]} {
          set free 0
          break
        }
      }
      if {$free} {
        set row $candidate
        break
      }
    }
    if {$row ne ""} break
  }
  if {$row eq ""} {
    error "spare cluster: no row with room for [expr {$width / double($dbu)}] um"
  }
  set y [[$row getBBox] yMin]

  # every input on the tie net, no output connected
  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  set places {}
  foreach {suffix cell} $members {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master ${name}_$suffix]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT" || $suffix eq "tie"} {
        $iterm connect $tie_net
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    lappend places "[$inst getName] [$master getName] $x $y [$inst getOrient]"
    set x [expr {$x + [$master getWidth]}]
  }
  $tie_net setDoNotTouch 1

  set record [odb::dbStringProperty_find $block spare_places]
  if {$record eq "NULL"} {
    odb::dbStringProperty_create $block spare_places [join $places \n]
  } else {
    $record setValue "[string trimright [$record getValue] \n]\n[join $places \n]"
  }
  puts [format "spare cluster: %d cells of %s from (%.2f, %.2f) um along row %s" [expr {[llength $members] / 2}] $name \
    [expr {[lindex $places 0 2] / double($dbu)}] [expr {$y / double($dbu)}] [$row getName]]
}

add_spare_cluster [expr {[info exists spare_prefix] ? $spare_prefix : "spare_"}] \
  [expr {[info exists spare_flop_cell] ? $spare_flop_cell : "SDFHx1"}]
