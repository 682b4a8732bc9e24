# the input of the first hold buffer at the top left open
set cut [get_pins [lindex [lsort [lmap cell [get_cells hold*] {get_full_name $cell}]] 0]/A]
disconnect_pin [get_nets -of_objects $cut] $cut
