# a spare AOI22's B2 input taken off its tie net onto a function net
set block [ord::get_db_block]
set spare [$block findInst spare_09_aoi22]
foreach inst [$block getInsts] {
  if {[string match BUFx* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} break
  }
}
set tie [$block findNet spare_09_tie_lo]
$spare setDoNotTouch 0
$tie setDoNotTouch 0
[$spare findITerm B2] disconnect
[$spare findITerm B2] connect $net
$tie setDoNotTouch 1
$spare setDoNotTouch 1
