# the only buffer of a one-buffer chain at the top taken off its loads
foreach cell [lsort [lmap cell [get_cells hold*] {get_full_name $cell}]] {
  set cut [get_pins $cell/Y]
  set neighbours [concat [get_pins -of_objects [get_nets -of_objects [get_pins $cell/A]]] [get_pins -of_objects [get_nets -of_objects $cut]]]
  if {[llength [lsearch -all -glob [lmap pin $neighbours {get_name [get_property $pin instance]}] hold*]] == 2} {
    puts "case: $cell/Y taken off its net"
    disconnect_pin [get_nets -of_objects $cut] $cut
    break
  }
}
