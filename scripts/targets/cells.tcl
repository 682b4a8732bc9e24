source scripts/targets/lefs.tcl
if {![file exists $::env(DEF)]} {
  error "cells: missing $::env(DEF)"
}
read_def $::env(DEF)
set block [ord::get_db_block]

if {[info exists ::env(CASE)]} {
  puts "case: $::env(CASE)"
  source $::env(CASE)
}

# fill and decap (CORE SPACER) are left out; taps and spares count in the area but not as cells
set dbu [$block getDbUnitsPerMicron]
foreach key {cells slvt taps spacers srams blocks hold_buffers spares} {
  set count($key) 0
}
foreach key {cell_area sram_area hold_area spare_area} {
  set area($key) 0.0
}
set measured {}
set excluded {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    if {[string match fakeram* $name]} {
      incr count(srams)
      set area(sram_area) [expr {$area(sram_area) + $size}]
    } else {
      incr count(blocks)
      lappend blocks $name
    }
    continue
  }
  switch -glob [$master getType] {
    CORE_SPACER {
      incr count(spacers)
      lappend excluded $name
      continue
    }
    CORE_WELLTAP - ENDCAP* {
      incr count(taps)
      lappend excluded $name
      set area(cell_area) [expr {$area(cell_area) + $size}]
      continue
    }
  }
  lappend measured $inst
  set area(cell_area) [expr {$area(cell_area) + $size}]
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    incr count(spares)
    set area(spare_area) [expr {$area(spare_area) + $size}]
    lappend cluster_members($cluster) $inst
    continue
  }
  incr count(cells)
  if {[string match *_ASAP7_75t_SL $name]} {
    incr count(slvt)
  }
  # hold repair names its buffers hold<N>; anything else under that name breaks the count
  if {[string match hold* [$inst getName]]} {
    if {![regexp {^(BUF|HB)} $name]} {
      error "cells: [$inst getName] is a $name, not a hold buffer"
    }
    incr count(hold_buffers)
    set area(hold_area) [expr {$area(hold_area) + $size}]
  }
}

# reach: each cell's centre to the centre of the nearest spare cluster's box
set centres {}
foreach {cluster members} [array get cluster_members] {
  set boxes [lmap inst $members {$inst getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend centres [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]
}
set reach_worst none
set reach_cell none
if {[llength $centres]} {
  set reach_worst 0.0
  foreach inst $measured {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest Inf
    foreach {cx cy} $centres {
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $reach_worst} {
      set reach_worst $nearest
      set reach_cell [$inst getName]
    }
  }
  set reach_worst [format %.2f $reach_worst]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

file mkdir [file dirname $::env(REPORT)]
set handle [open $::env(REPORT) w]
puts $handle "design [$block getName]"
foreach key {cells slvt taps spacers srams blocks hold_buffers spares} {
  puts $handle "$key $count($key)"
}
puts $handle "clusters [array size cluster_members]"
foreach key {cell_area sram_area hold_area spare_area} {
  puts $handle [format "%s_um2 %.3f" $key $area($key)]
}
puts $handle "reach_worst_um $reach_worst $reach_cell"
puts $handle [format "core_area_um2 %.3f" $core_area]
puts $handle "block_masters [lsort -unique $blocks]"
puts $handle "excluded [lsort -unique $excluded]"
close $handle
puts "report: $::env(REPORT)"
