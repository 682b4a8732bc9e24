# floorplan
# the outline fixed at RTL freeze (106.056 x 100.44 um), from 53% utilization of the slice then
set core_width 106.056
# 372 rows (100.44 um), the height that the block's 5:1 outline leaves between the top's strips
set core_rows 372
# a width of 0.216 over a multiple of 0.432 um keeps a mirrored copy's M5 pins on the top's tracks
# with the copy on the site grid
set width_step 0.432
set width_offset 0.216
set macro_halo 2.0
# the one pin channel, between the timer banks
set pin_channel 12.0
# from the core's east edge to the east ways, halo included: port buffers beside the east pins
set east_strip 7.0
# a routing band between the two SRAMs of each column
set bank_gap 10.8
# gates from the read data that count as timer logic, held in the pin channel
set channel_depth 12
set channel_region_type INCLUSIVE
# the reach of the regions that hold a port's register or synchronizers by its pin, along and into the core (um)
set pin_region_reach 3.0
# bank bottoms on a multiple of 2.16 um keep the SRAM pins on rows and M4 tracks
set macro_y_step 2.16

# taps
set tap_distance 25

# power grid
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
# vias within this distance of an SRAM's edge are taken out again
set sram_via_clearance 0.2
# strap pairs stand symmetric about the slice's centre line, with the centre between two pairs, so that a
# mirrored copy has its straps in the same places and the clock pin at the centre stays clear of them
proc strap_offset {core_width} {
  set pair_width [expr {2 * $::strap_width + $::strap_spacing}]
  expr {fmod($core_width / 2 + $::strap_pitch / 2 - $pair_width / 2, $::strap_pitch)}
}

# placement
set port_buffer BUFx4_ASAP7_75t_R
set async_inputs {rst_n}
set place_density 0.5
set entry_buffer BUFx4_ASAP7_75t_R
# chains by clock port: the scan_in and scan_out bits that each takes
set scan_chains {clk {0 1 2 3}}
set scan_slices {}

# spare clusters: the logic region's grid pitch (um), about 2% of the slice's cells with the pin channels' six
set spare_pitch 21
set spare_targets spare_targets_slice

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_tree_skew 10
set clock_cluster_size 20
set clock_cluster_diameter 20
# at the slow corner, so that clock pins stay under 60 ps at the typical one
set clock_sink_slew 60
set clock_sram_buffer BUFx8_ASAP7_75t_L
# an SRAM's clock buffer stands this far past the row ends at the halo around its pin edge (um)
set clock_sram_inset 2.0
# an SRAM may be fed up to this many levels above its leaf, one level at a time while its hold at FF gains
# this much (ps) and its clock comes no more than this much before the earliest flop's at SS (ps)
set clock_sram_levels 2
set clock_sram_gain 5
set clock_sram_below 0
# farther than this from its branch's first buffer, a clock gate moves next to it
set clock_gate_reach 5.0
# clock gates whose registers are clocked late on purpose, with the number of delay buffers: none here
set clock_late_gates {}

# timing repair: a slew margin in percent, since routed wires come out longer than estimated
set slew_margin 10
# setup repair before routing aims at met timing
set setup_repair_margin 0
# delay cells for hold repair, in RVT, and the setup slack at the slow corner that hold repair leaves
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_setup_margin 20
set hold_margin 6

# routing
set signal_layers M2-M5
set clock_layers M4-M5
set layer_adjustment 0.25
set congestion_iterations 200
set route_iterations 64

# routed repair: hold at the fast corner with extracted wires; the sign-off's own extraction read the slice's
# worst hold about 2 ps below the flow's, and flat timing reads hold inside a slice a few ps below its own
set eco_hold_margin 6
# a surplus hold buffer goes only where its paths keep this much hold slack on the routed wires, since the
# merged net is routed again
set surplus_hold_margin 8

# SLVT cells go back to LVT wherever the worst path through them keeps this setup slack at SS (ps)
set threshold_margin 30

# finishing: plain fillers, since decaps placed after routing can meet the wires
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
