# setup uncertainty raised until the worst flat path misses by 2 ps: release 2.0 holds setup at no violation with
# no margin above it, so a path just short of met fails
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set_clock_uncertainty -setup [expr {30 + $wns + 2}] [get_clocks core_clk]
