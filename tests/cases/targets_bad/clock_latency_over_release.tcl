# 45 ps of source latency: insertion stays under 595 ps but above release 1.0's and its allowance
set_clock_latency -source 45 [get_clocks core_clk]
