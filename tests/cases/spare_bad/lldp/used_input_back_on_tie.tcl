# the listed OR2's B input put back on its cluster's tie net, as if its new connection had been dropped
set block [ord::get_db_block]
set spare [$block findInst spare_11_or2]
set tie [$block findNet spare_11_tie_lo]
$spare setDoNotTouch 0
$tie setDoNotTouch 0
[$spare findITerm B] disconnect
[$spare findITerm B] connect $tie
$tie setDoNotTouch 1
$spare setDoNotTouch 1
