# floorplan
set utilization 0.53
set south_rows 16
set north_rows 20
# 10.584 um puts the inner slices on the 0.432 um grid of sites and M5 tracks
set slice_channel 10.584
# least room between the profile copies' pin edges and the queue
set spine_pin_channel 6.0
set macro_halo 2.0
set macro_y_step 2.16
set width_step 0.432
set pin_layer_horizontal M4
set pin_layer_vertical M5

# taps
set tap_distance 25

# power grid
set rail_width 0.018
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m7_width 0.544
set strap_m6_pitch 10.8
set strap_m7_pitch 10.8
set mesh_width 1.6
set mesh_pitch 25.0

# placement
set place_density 0.5
# chains by clock port: the scan_in and scan_out bits that each takes
set scan_chains {clk_core {16 17 18} clk_fabric {19}}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
set congestion_iterations 200
