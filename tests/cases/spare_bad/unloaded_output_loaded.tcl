# a spare inverter's output put on a function inverter's input, as a metal change would, but in the base database
set block [ord::get_db_block]
set spare [$block findInst spare_04_inv_0]
foreach inst [$block getInsts] {
  if {[string match INVx* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set load [$inst findITerm A]
    break
  }
}
set net [odb::dbNet_create $block spare_case_output]
$spare setDoNotTouch 0
$load disconnect
$load connect $net
[$spare findITerm Y] connect $net
$spare setDoNotTouch 1
