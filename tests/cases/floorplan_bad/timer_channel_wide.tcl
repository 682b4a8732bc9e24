# the east timer banks moved 1.08 um east, into the halo gap beside the west ways, which widens the pin channel
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32" && [$inst getOrient] eq "R0"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 1080}] $y
  }
}
