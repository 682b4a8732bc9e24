# 700 ps of source latency, which puts every sink above the insertion limit
set_clock_latency -source 700 [get_clocks core_clk]
