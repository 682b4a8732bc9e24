# seven of the slice's 18 spare clusters taken out, which leaves about 1.39% of its cells in spares
set block [ord::get_db_block]
if {[$block getName] eq "nac_slice"} {
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(1[1-7])_} [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
}
