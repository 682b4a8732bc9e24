# a function NAND's input moved onto a spare cluster's tie net, which then loads a cell outside its cluster
set block [ord::get_db_block]
set tie [$block findNet spare_20_tie_lo]
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set input [$inst findITerm B]
    break
  }
}
$tie setDoNotTouch 0
$input disconnect
$input connect $tie
$tie setDoNotTouch 1
