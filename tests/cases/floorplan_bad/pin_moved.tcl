# the ready pin one track along the south edge, where the chip's wire to it would miss
set bterm [[ord::get_db_block] findBTerm [expr {$design eq "nac_top" ? "desc0_ready" : "desc_ready"}]]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set corners [list [expr {[$box xMin] + 54}] [$box yMin] [expr {[$box xMax] + 54}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$corners
