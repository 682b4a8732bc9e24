# the top's clusters within 100 um of its west edge taken out with their tie nets and record lines, which
# leaves the west ends of the strips out of reach while the area holds
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edge [expr {[[$block getCoreArea] xMin] + 100 * $dbu}]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    lappend by_cluster($cluster) $inst
  }
}
set gone {}
foreach {cluster insts} [array get by_cluster] {
  set x0 [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] xMax}]]
  if {($x0 + $x1) / 2 >= $edge} continue
  lappend gone $cluster
  set net [$block findNet spare_${cluster}_tie_lo]
  $net setDoNotTouch 0
  foreach inst $insts {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
puts "clusters taken out: [lsort $gone]"
set record [odb::dbStringProperty_find $block spare_places]
set kept {}
foreach line [split [$record getValue] \n] {
  if {![regexp {^spare_([0-9]+)_} $line -> cluster] || $cluster ni $gone} {
    lappend kept $line
  }
}
$record setValue [join $kept \n]
