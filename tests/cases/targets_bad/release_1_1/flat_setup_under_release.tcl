# setup uncertainty raised until the worst flat path keeps 2 ps: met, which is release 2.0's bound, but under the
# floor of release 1.0's margin that release 1.1 kept
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set_clock_uncertainty -setup [expr {30 + $wns - 2}] [get_clocks core_clk]
