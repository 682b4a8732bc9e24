# one session way taken off the clock, so its clock pin has no arrival
set sram [lindex [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] 0]
set pin [get_pins -of_objects $sram -filter "lib_pin_name == clk"]
disconnect_pin [get_nets -of_objects $pin] $pin
