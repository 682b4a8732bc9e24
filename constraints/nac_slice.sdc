# mode: func or shift, from the sign-off run or the flow
if {[info exists ::mode]} {
  set mode $::mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "nac_slice.sdc: unknown mode $mode"
}

# core clock
set core_period [expr {$mode eq "func" ? 909 : 10000}]
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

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
# timing views for the top are written without drivers, which would count into every arc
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

# descriptor, from the top's south port through its port buffer: the top's 400 ps in and 500 ps out
# with about 50 ps for the buffer and the strip's wire, as shares of the 909 ps period
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core -min 0 [get_ports desc_ready]
set_output_delay {*}$core -max [expr {0.60 * $core_period}] [get_ports desc_ready]

# spine side: result, event, response out, credit, tick and command in
set spine_inputs [get_ports {evt_credit tick* cmd_*}]
set spine_outputs [get_ports {res_* evt_valid evt_data* rsp_*}]
set_input_delay {*}$core -min 0 $spine_inputs
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $spine_inputs
set_output_delay {*}$core -min 0 $spine_outputs
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $spine_outputs

# scan chains
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports scan_in*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports scan_out*]

# reset
set_input_delay {*}$core 0 [get_ports rst_n]
# rst_n is asserted at any time and released through the slice's own synchronizer:
# bound the wire to its asynchronous pins to one core period
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# and no hold check, since the synchronizer releases the reset on its own clock
set_false_path -hold -from [get_ports rst_n]
