source flow/open.tcl
source flow/$design/settings.tcl

read_verilog $build/synth.v
link_design $design
read_sdc constraints/$design.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# slices P0 P1 | spine | P2 P3, the right pair mirrored
set slices [macros_of nac_slice]
set profiles [macros_of fakeram7_256x32]
set queues [macros_of fakeram_256x128]
if {[llength $slices] != 4 || [llength $profiles] != 4 || [llength $queues] != 1} {
  error "floorplan: expected 4 slices, 4 profile copies and 1 queue, found [llength $slices], [llength $profiles] and [llength $queues]"
}
lassign [size_of nac_slice] slice_width slice_height
lassign [size_of fakeram7_256x32] profile_width profile_height
lassign [size_of fakeram_256x128] queue_width queue_height

set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "nac_slice"} continue
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 0.27
set south [expr {$south_rows * $row_height}]
set core_height [expr {$south + $slice_height + $north_rows * $row_height}]
# outline: the flat standard-cell and SRAM area of both levels at RTL freeze, at the utilization target
set core_width [expr {$freeze_area / $utilization / $core_height}]
# the core's width takes the slice's offset from the 0.432 um grid, so that every slice lands on sites and tracks
set width_offset [expr {fmod($slice_width, $width_step)}]
set core_width [expr {ceil(($core_width - $width_offset) / $width_step) * $width_step + $width_offset}]
set spine_width [expr {$core_width - 4 * $slice_width - 4 * $slice_channel}]
set spine_least [expr {2 * ($profile_width + $spine_pin_channel) + $queue_width + 4 * $macro_halo}]
# a spine too narrow for its SRAMs is widened, and the utilization falls under the target
if {$spine_width < $spine_least} {
  puts [format "outline: the spine is widened from %.1f to %.1f um to hold its SRAMs" $spine_width $spine_least]
  set core_width [expr {ceil(($core_width + $spine_least - $spine_width - $width_offset) / $width_step) * $width_step + $width_offset}]
  set spine_width [expr {$core_width - 4 * $slice_width - 4 * $slice_channel}]
}
puts [format "outline: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, spine %.1f um" $cell_area $sram_area $core_width $core_height $spine_width]
initialize_floorplan -die_area "0 0 $core_width $core_height" -core_area "0 0 $core_width $core_height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set slice_x {}
lappend slice_x 0
lappend slice_x [expr {$slice_width + $slice_channel}]
lappend slice_x [expr {$core_width - 2 * $slice_width - $slice_channel}]
lappend slice_x [expr {$core_width - $slice_width}]
foreach name $slices x $slice_x orientation {R0 R0 MY MY} {
  place_macro -macro_name $name -location "$x $south" -orientation $orientation
}
set spine_west [expr {2 * $slice_width + 2 * $slice_channel}]
set spine_east [expr {$spine_west + $spine_width}]

proc on_sites {x} {
  expr {round($x / 0.054) * 0.054}
}

# profile copies 0 and 1 on the spine's west side and 2 and 3 on its east side, pin edges inwards; queue between
set column_bottom [expr {floor(($south + ($slice_height - 2 * $profile_height) / 2) / $macro_y_step) * $macro_y_step}]
foreach name $profiles index {0 1 2 3} {
  set y [expr {$column_bottom + ($index % 2) * ceil($profile_height / $macro_y_step) * $macro_y_step}]
  if {$index < 2} {
    place_macro -macro_name $name -location "[on_sites [expr {$spine_west + $macro_halo}]] $y" -orientation MY
  } else {
    place_macro -macro_name $name -location "[on_sites [expr {$spine_east - $macro_halo - $profile_width}]] $y" -orientation R0
  }
}
set queue_x [expr {floor(($spine_west + $spine_east - $queue_width) / 2 / $width_step) * $width_step}]
set queue_y [expr {floor(($south + ($slice_height - $queue_height) / 2) / $macro_y_step) * $macro_y_step}]
place_macro -macro_name [lindex $queues 0] -location "$queue_x $queue_y" -orientation R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins: clocks and resets at the north centre, verdicts and AHB in the north central third over the spine,
# scan outside it, each descriptor port under its slice; release 2.0 keeps the places of release 1.3 exactly,
# from the table of that layout
place_pins_from_table flow/nac_top/pin_places.txt

# the verdict registers stand in the north strip under their pins, because the output budget leaves 379 ps from
# a verdict register's clock to its pin, and the outer slices' registers had been placed in the channels by their
# slices, up to 125 um from their pins
set verdict_west ""
set verdict_east ""
foreach bterm [$block getBTerms] {
  if {![string match verdict* [$bterm getName]]} continue
  set box [$bterm getBBox]
  set verdict_west [expr {$verdict_west eq "" ? [$box xMin] : min($verdict_west, [$box xMin])}]
  set verdict_east [expr {$verdict_east eq "" ? [$box xMax] : max($verdict_east, [$box xMax])}]
}
set core [$block getCoreArea]
set verdict_region [odb::dbRegion_create $block verdict_north]
$verdict_region setRegionType INCLUSIVE
# the region reaches one channel's width past the outermost verdict pins, so that the 66 registers of each pair of
# slices, whose pins stand within 7 um at either end of the spine, spread over the strip of the inner channel
set verdict_reach [expr {round($slice_channel * $dbu)}]
odb::dbBox_create $verdict_region [expr {$verdict_west - $verdict_reach}] [expr {[$core yMax] - round($north_rows * $row_height * $dbu)}] \
  [expr {$verdict_east + $verdict_reach}] [$core yMax]
set verdict_group [odb::dbGroup_create $verdict_region verdict_north]
set verdict_count 0
foreach inst [$block getInsts] {
  if {[string match u_spine.g_verdict*.u_verdict.verdict_* [$inst getName]]} {
    $verdict_group addInst $inst
    incr verdict_count
  }
}
if {$verdict_count != 4 * 33} {
  error "floorplan: [expr {4 * 33}] verdict registers expected in the north strip, $verdict_count found"
}
puts [format "verdict registers: %d in the north strip from %.1f to %.1f um" $verdict_count [expr {$verdict_west / double($dbu)}] [expr {$verdict_east / double($dbu)}]]

# the nets between the spine's two sides cross the queue on M6 and above its north edge on M2 and M4, and they
# gather at that end, near the north pins and the window; a soft blockage over the first rows above the queue's
# halo leaves those rows' wiring to them
set queue_box [[$block findInst [lindex $queues 0]] getBBox]
set halo [expr {round($macro_halo * $dbu)}]
set blockage [odb::dbBlockage_create $block [expr {[$queue_box xMin] - $halo}] [expr {[$queue_box yMax] + $halo}] \
  [expr {[$queue_box xMax] + $halo}] [expr {[$queue_box yMax] + $halo + round($queue_north_band * $dbu)}]]
$blockage setSoft

# the strips over the slices have only M2 and M4 for wires along them, beside the clock trunk and the buses to
# the outer slices, so the spine's own logic is kept from spreading into them: soft blockages there keep global
# placement out and leave the rows to the trunk, the port and repair buffers and the spare clusters
set north_low [expr {[$core yMax] - round($north_rows * $row_height * $dbu)}]
set south_high [expr {[$core yMin] + round($south_rows * $row_height * $dbu)}]
set spine_reach [expr {round($slice_channel * $dbu)}]
foreach {west east} [list [$core xMin] [expr {round($spine_west * $dbu) - $spine_reach}] [expr {round($spine_east * $dbu) + $spine_reach}] [$core xMax]] {
  foreach {low high} [list $north_low [$core yMax] [$core yMin] $south_high] {
    set blockage [odb::dbBlockage_create $block $west $low $east $high]
    $blockage setSoft
  }
}

report_design_area
save_stage 2_floorplan
