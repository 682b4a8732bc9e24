# one function cell moved to the point of the core, on a 0.5 um grid, that lies farthest from every cluster
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centres {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  if {![info exists span($cluster)]} {
    set span($cluster) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $span($cluster) x0 y0 x1 y1
  set span($cluster) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
foreach {cluster box} [array get span] {
  lassign $box x0 y0 x1 y1
  lappend centres [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}
set core [$block getCoreArea]
set farthest -1
set step [expr {$dbu / 2}]
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
  for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
    set nearest Inf
    foreach {cx cy} $centres {
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set corner [list $x $y]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match NAND2* [$master getName]] && ![string match spare_* [$inst getName]]} {
    lassign $corner x y
    $inst setLocation [expr {min($x, [$core xMax] - [$master getWidth])}] [expr {min($y, [$core yMax] - [$master getHeight])}]
    puts [format "moved %s to (%.2f, %.2f), %.1f um from the nearest cluster" [$inst getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$farthest / double($dbu)}]]
    break
  }
}
