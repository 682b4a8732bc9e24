# the top's spare clusters within 100 um of its west edge taken out, which leaves the west ends of the strips
# out of reach while the spare area holds
set block [ord::get_db_block]
if {[$block getName] eq "nac_top"} {
  set edge [expr {[[$block getCoreArea] xMin] + 100 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
      lappend by_cluster($cluster) $inst
    }
  }
  foreach {cluster insts} [array get by_cluster] {
    set x0 [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] xMax}]]
    if {($x0 + $x1) / 2 >= $edge} continue
    foreach inst $insts {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
}
