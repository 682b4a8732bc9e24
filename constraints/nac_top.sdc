# mode: func or shift, from the sign-off run or the flow
if {[info exists ::mode]} {
  set mode $::mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "nac_top.sdc: unknown mode $mode"
}

# core clock
set core_period [expr {$mode eq "func" ? 909 : 10000}]
create_clock -name core_clk -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fabric clock
set fabric_period [expr {$mode eq "func" ? 2500 : 10000}]
create_clock -name fabric_clk -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# test controls
if {$mode eq "func"} {
  # functional mode: scan shift off, clock gates under their enables
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # shift mode: every scan flop on its scan input, every clock gate open
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# port electrical
if {![info exists ::views] || !$::views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# core port delays: the neighbours' own times in func, which do not follow the core period, and 40% and 50%
# of the period in shift
set core_in [expr {$mode eq "func" ? 400 : 0.40 * $core_period}]
set core_out [expr {$mode eq "func" ? 500 : 0.50 * $core_period}]

# descriptor ports from the ingress parser
set_input_delay {*}$core -min 0 [get_ports {desc*_valid desc*_data*}]
set_input_delay {*}$core -max $core_in [get_ports {desc*_valid desc*_data*}]
set_output_delay {*}$core -min 0 [get_ports desc*_ready]
set_output_delay {*}$core -max $core_out [get_ports desc*_ready]

# verdict ports to the forwarding lookup
set_output_delay {*}$core -min 0 [get_ports verdict*]
set_output_delay {*}$core -max $core_out [get_ports verdict*]

# AHB-Lite slave and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_input_delay {*}$fabric -max [expr {0.40 * $fabric_period}] $ahb_inputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
set_output_delay {*}$fabric -max [expr {0.44 * $fabric_period}] $ahb_outputs

# scan chains: bits 0 to 18 on the core clock, bit 19 on the fabric clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$core -max $core_in $core_scan_in
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$core -max $core_in $core_scan_out
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -max [expr {0.40 * $fabric_period}] [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -max [expr {0.40 * $fabric_period}] [get_ports {scan_out[19]}]

# resets
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$fabric 0 [get_ports rst_fabric_n]
# each reset is asserted at any time and released through a synchronizer in every domain and slice:
# bound the wire to the asynchronous pins to one core period
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_fabric_n}]
# and no hold check into the synchronizers, since each releases the reset on its own clock; the fabric reset
# also resets the AHB-Lite slave's transfer state synchronously, and that path keeps its hold check
set_false_path -hold -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_fabric_n] -to [all_registers -async_pins]
# the fabric reset pin also gates the slave's ready, which falls as soon as the reset is asserted: bound that
# path as an AHB output, within one fabric period, since the one core period above leaves no room for the
# output's delay
set_max_delay $fabric_period -from [get_ports rst_fabric_n] -to [get_ports ahb_hreadyout]

# clock domain crossings
# the AHB request and its held data cross to the core through two-flop synchronizers: bound the crossing
# to one core period so that the held data settle before the synchronized request is seen
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# the acknowledge, its held read data and the interrupt come back the same way, under the same bound
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# the two clocks are asynchronous, so no edge pair gives a hold check on the crossing into the core
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# nor on the crossing back to the fabric
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
