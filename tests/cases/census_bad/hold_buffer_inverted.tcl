# the first hold buffer of the first slice copy turned into an inverter on the same pins
set victim [lindex [lsort [lmap cell [get_cells u_slice0/hold*] {get_full_name $cell}]] 0]
replace_cell $victim INVx2_ASAP7_75t_R
