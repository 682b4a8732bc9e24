# a timer bank turned R180: its pins leave the pin channel and the bank is no longer R0 or MY
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}
