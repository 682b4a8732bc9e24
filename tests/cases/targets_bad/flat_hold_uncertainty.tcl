# a hold uncertainty on the core clock that no path meets
set_clock_uncertainty -hold 800 [get_clocks core_clk]
