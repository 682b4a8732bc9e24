# a spare NAND moved one site east, still fixed and untouchable
set inst [[ord::get_db_block] findInst spare_07_nand2_1]
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
$inst setPlacementStatus FIRM
$inst setDoNotTouch 1
