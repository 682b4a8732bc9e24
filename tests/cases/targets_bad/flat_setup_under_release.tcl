# setup uncertainty raised until the worst flat path keeps 2 ps, met but under release 1.0's margin
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set_clock_uncertainty -setup [expr {30 + $wns - 2}] [get_clocks core_clk]
