# one cell in a hundred with an SLVT twin swapped to it: under release 2.0's 28% of the cells, but over release
# 1.2's share and its allowance
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] _ASAP7_75t_SL twin] && [incr index] % 100 == 0} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
