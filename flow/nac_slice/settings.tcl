# floorplan
set utilization 0.53
# 400 rows (108 um): the banks' 96 um and bands of 6 um above and below them; the entry buffers keep
# the nets into the pin channels few enough for the band between each column's SRAMs to carry most of them
set core_rows 400
# a width of 0.216 over a multiple of 0.432 um keeps a mirrored copy's M5 pins on the top's tracks
# with the copy on the site grid
set width_step 0.432
set width_offset 0.216
set macro_halo 2.0
set pin_channel 10.0
# a routing band between the two SRAMs of each column, a third way out of the pin channels
set bank_gap 10.8
# gates from the read data that count as way logic, held in the bank's channel
set channel_depth 12
set channel_region_type INCLUSIVE
# bank bottoms on a multiple of 2.16 um keep the SRAM pins on rows and M4 tracks
set macro_y_step 2.16
set pin_layer_horizontal M4
set pin_layer_vertical M5

# taps
set tap_distance 25

# power grid
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4

# placement
set place_density 0.5
set entry_buffer BUFx4_ASAP7_75t_R
# chains by clock port: the scan_in and scan_out bits that each takes
set scan_chains {clk {0 1 2 3}}

# routing
set signal_layers M2-M5
set clock_layers M4-M5
set layer_adjustment 0.25
set congestion_iterations 200
