# source latency that puts the latest sink at 570 ps: under release 2.0's 595 ps, but over release 1.1's insertion
# and its allowance
set latest 0.0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && $arrival > $latest} {
    set latest $arrival
  }
}
set_clock_latency -source [expr {570.0 - $latest}] [get_clocks core_clk]
