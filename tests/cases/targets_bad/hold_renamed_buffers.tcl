# hold repair gone wide: every buffer of both levels is a hold buffer, and the small ones grown to BUFx4
set large [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match BUF* [$master getName]]} {
    $inst rename hold_case[incr index]
    if {[$master getWidth] < [$large getWidth]} {
      $inst swapMaster $large
    }
  }
}
