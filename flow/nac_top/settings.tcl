# floorplan
set utilization 0.53
# standard cells of both levels, taps included, and SRAMs, of the routed block at RTL freeze (um2)
set freeze_area 32181.5
set south_rows 16
set north_rows 20
# 10.584 um puts the inner slices on the 0.432 um grid of sites and M5 tracks
set slice_channel 10.584
# least room between the profile copies' pin edges and the queue
set spine_pin_channel 6.0
set macro_halo 2.0
# rows above the queue's north halo kept for the wires that cross the spine (um)
set queue_north_band 4.0
set macro_y_step 2.16
set width_step 0.432

# taps
set tap_distance 25

# power grid
set rail_width 0.018
set strap_m5_pitch 5.4
set strap_m5_width 0.12
set strap_m5_spacing 0.072
# M5 strap pairs stand symmetric about the centre line, with the centre between two pairs, clear of the clock pins
proc strap_offset {core_width} {
  set pair_width [expr {2 * $::strap_m5_width + $::strap_m5_spacing}]
  expr {fmod($core_width / 2 + $::strap_m5_pitch / 2 - $pair_width / 2, $::strap_m5_pitch)}
}
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 10.8
# the drop analysis feeds each slice's current into the middle of each of its M5 straps, so an M6 pair
# straddles that line and the slice's current reaches the top's grid through the nearest vias
proc strap_m6_offset {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "nac_slice"} {
      set box [$inst getBBox]
      set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      return [expr {fmod($middle - ($::strap_m6_width + $::strap_m6_spacing) / 2, $::strap_m6_pitch)}]
    }
  }
  error "no nac_slice instance to align the M6 straps to"
}
set strap_m7_width 0.544
set strap_m7_spacing 0.096
# every M6 pair meets an M7 pair within 2.7 um, which halved the drop from the slices' straps to the mesh
set strap_m7_pitch 5.4
# M9 is thin, about 0.4 ohm a square, and no M8 or M9 strap may be wider than 2 um: a dense mesh keeps the
# drop between the bumps within the top's 2.2%
set mesh_width 2.0
set mesh_pitch 6.0

# placement
set port_buffer BUFx4_ASAP7_75t_R
set async_inputs {rst_core_n}
set place_density 0.5
# chains by clock port that hold top flops only: the scan_in and scan_out bits that each takes
set scan_chains {clk_core {16 17 18} clk_fabric {19}}
# chains through the slices, each led by a segment of top flops of this clock near the slice's side of the
# spine: the slice instance and the scan_in and scan_out bits of its chains 0 to 3
set scan_segment_clock clk_core
set scan_slices {u_slice0 {0 1 2 3} u_slice1 {4 5 6 7} u_slice2 {8 9 10 11} u_slice3 {12 13 14 15}}

# spare clusters: the strips' pitch (um), the clusters in each narrow channel and the spine's grid, about 2% of the
# top's own cells
set spare_strip_pitch 45
set spare_channel_clusters 3
set spare_spine_grid {4 3}
set spare_targets spare_targets_top

# clock tree: the trunk over the slices runs on M6 and M7, and each slice's clock pin is balanced by the
# tree delay that its timing view gives
set clock_wire_layer M6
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
# SRAMs stay on the level of their leaf here: the census found no SRAM chain of the top held by its clock
set clock_sram_levels 0
set clock_sram_gain 5
set clock_sram_below 0
# farther than this from its branch's first buffer, a clock gate moves next to it
set clock_gate_reach 5.0
# ahead of each slice's clock pin, in steps of about 15 ps at the slow corner
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_balance_tolerance 8
# sizes that the last of those buffers may take, for steps finer than its own
set clock_balance_sizes {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
# the arbiter's winner register may be clocked late on purpose: its worst path, from the event FIFOs' counts
# through the round-robin select and the FIFOs' read multiplexers, loses some 60 ps to the clock. One delay buffer
# goes in if the registers under the gate, reached through the tree's buffers below it, stay no later than the
# level's latest flop, and the routed repair sizes it again or takes it out by the same rule
set clock_late_gates {u_spine.u_event_path.u_arbiter.u_winner_gate.u_icg 1}
set clock_late_buffer BUFx4_ASAP7_75t_L

# timing repair: a slew margin in percent, since routed wires come out longer than estimated; the scan
# enable tree, repaired only here because case analysis hides it later, came out 16% over its estimate
set slew_margin 20
# setup repair before routing aims 20 ps past met timing: the top's worst paths, from the event FIFOs into the
# arbiter, moved by up to 60 ps between global route and the routed layout from one build to the next
set setup_repair_margin 20
# delay cells for hold repair, in RVT, and the setup slack at the slow corner that hold repair leaves
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_setup_margin 20
set hold_margin 4

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
set congestion_iterations 200
set route_iterations 64

# routed repair: hold at the fast corner with extracted wires; the final extraction read a scan input's hold
# 4.6 ps below the repair's own (-0.4 ps against +4.2 ps at 0.909 ns), so the top keeps the slice's margins
set eco_hold_margin 6
# a surplus hold buffer goes only where its paths keep this much hold slack on the routed wires, since the
# merged net is routed again
set surplus_hold_margin 8

# SLVT cells go back to LVT wherever the worst path through them keeps this setup slack at SS (ps)
set threshold_margin 30

# finishing: plain fillers, since decaps placed after routing can meet the wires
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
