# a free inverter of cluster 11 with its output put on eco_lldp_3, a net of the change, beside the NOR3 that drives it
set block [ord::get_db_block]
set spare [$block findInst spare_11_inv_0]
$spare setDoNotTouch 0
[$spare findITerm Y] connect [$block findNet eco_lldp_3]
$spare setDoNotTouch 1
