# five of the slice's spare clusters taken out, which leaves about 1.35% of its cells in spares
set block [ord::get_db_block]
if {[$block getName] eq "nac_slice"} {
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(1[1-5])_} [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
}
