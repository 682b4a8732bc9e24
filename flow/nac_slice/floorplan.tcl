source flow/open.tcl
source flow/$design/settings.tcl

read_verilog $build/synth.v
link_design $design
read_sdc constraints/$design.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the frozen outline, and the utilization that the netlist gives it, with scan flops counted at their swapped size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 0.27
set site_width 0.054
set core_height [expr {$core_rows * $row_height}]
if {abs(fmod($core_width - $width_offset, $width_step)) > 1e-6 && abs(fmod($core_width - $width_offset, $width_step) - $width_step) > 1e-6} {
  error "floorplan: a core width of $core_width um is off the 0.432 um grid less 0.216"
}
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.3f" $cell_area $macro_area $core_width $core_height \
  [expr {($cell_area + $macro_area) / $core_width / $core_height}]]
initialize_floorplan -die_area "0 0 $core_width $core_height" -core_area "0 0 $core_width $core_height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# session ways and timer banks, paired by name order: bank 0 holds ways 0 and 1, bank 1 ways 2 and 3
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set ways [macros_of fakeram_256x64]
set timers [macros_of fakeram7_256x32]
if {[llength $ways] != 4 || [llength $timers] != 4} {
  error "floorplan: expected 4 session ways and 4 timer banks, found [llength $ways] and [llength $timers]"
}
set way_width [expr {[[$db findMaster fakeram_256x64] getWidth] / double($dbu)}]
set timer_width [expr {[[$db findMaster fakeram7_256x32] getWidth] / double($dbu)}]
set sram_height [expr {[[$db findMaster fakeram_256x64] getHeight] / double($dbu)}]

# timer banks west, facing each other across the one pin channel; session ways east of them, facing the logic
# region from both of its sides, so that the ways' traffic reaches the logic without crossing an SRAM column
set bank_height [expr {ceil(($sram_height + $bank_gap) / $macro_y_step) * $macro_y_step + $sram_height}]
set bank_bottom [expr {floor(($core_height - $bank_height) / 2 / $macro_y_step) * $macro_y_step}]
proc on_sites {x} {
  expr {ceil($x / $::site_width - 1e-6) * $::site_width}
}
set timer_west_x 0.0
set timer_east_x [on_sites [expr {$timer_width + $pin_channel}]]
set way_west_x [on_sites [expr {$timer_east_x + $timer_width + 2 * $macro_halo}]]
set way_east_x [expr {floor(($core_width - $east_strip - $way_width) / $site_width) * $site_width}]
set columns [list \
  [list $timers 0 $timer_west_x MY] [list $timers 2 $timer_east_x R0] \
  [list $ways 0 $way_west_x MY] [list $ways 2 $way_east_x R0]]
foreach column $columns {
  lassign $column names first x orientation
  for {set level 0} {$level < 2} {incr level} {
    set y [expr {ceil(($bank_bottom + $level * ($sram_height + $bank_gap)) / $macro_y_step) * $macro_y_step}]
    place_macro -macro_name [lindex $names [expr {$first + $level}]] -location "$x $y" -orientation $orientation
  }
}
puts [format "logic region: %.3f to %.3f um, east strip %.3f um" [expr {$way_west_x + $way_width + $macro_halo}] \
  [expr {$way_east_x - $macro_halo}] [expr {$core_width - $way_east_x - $way_width - $macro_halo}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows stop at the halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# timer logic in the pin channel: the cells within a few gates of the timer banks' read data, as far as they
# are not also within reach of the ways' read data, so that few nets leave the channel
proc read_cone {insts depth} {
  set found {}
  set front {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
    }
  }
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      if {[$net getSigType] ne "SIGNAL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $found $inst]} continue
        dict set found $inst 1
        # a register ends the cone unless it holds the read word itself
        if {[$master isSequential] && $level > 0} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}
proc instances {names} {
  lmap name $names { [ord::get_db_block] findInst $name }
}
set way_cone {}
foreach inst [read_cone [instances $ways] $channel_depth] {
  dict set way_cone $inst 1
}
set x_low [expr {round(($timer_west_x + $timer_width + $macro_halo) * $dbu)}]
set x_high [expr {round(($timer_east_x - $macro_halo) * $dbu)}]
set y_low [expr {round($bank_bottom * $dbu)}]
set y_high [expr {round(($bank_bottom + $bank_height) * $dbu)}]
set region [odb::dbRegion_create $block channel0]
$region setRegionType $channel_region_type
odb::dbBox_create $region $x_low $y_low $x_high $y_high
set group [odb::dbGroup_create $region channel0]
set members 0
foreach inst [read_cone [instances $timers] $channel_depth] {
  if {![dict exists $way_cone $inst]} {
    $group addInst $inst
    incr members
  }
}
puts "timer channel: $members cells"

# pins: descriptor south under the logic, spine side east, clock at the middle of the north edge, reset and
# scan beside it; release 2.0 keeps the places of release 1.3 exactly, from the table of that layout
place_pins_from_table flow/nac_slice/pin_places.txt

# a region of the given cells at the end of the edge row nearest a pin, since a pin may lie under a bank's halo
proc pin_region {name pin patterns least} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [expr {round($::pin_region_reach * [$block getDbUnitsPerMicron])}]
  set box [[$block findBTerm $pin] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set north [expr {[$box yMax] >= [$core yMax]}]
  set nearest ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$north ? [$row_box yMax] != [$core yMax] : [$row_box yMin] != [$core yMin]} continue
    set x [expr {max([$row_box xMin], min($pin_x - $reach, [$row_box xMax] - 2 * $reach))}]
    if {$x + 2 * $reach > [$row_box xMax]} continue
    set distance [expr {abs($x + $reach - $pin_x)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $x]
    }
  }
  if {$nearest eq ""} {
    error "floorplan: no edge row of [expr {2 * $::pin_region_reach}] um near $pin for $name"
  }
  set west [lindex $nearest 1]
  set east [expr {$west + 2 * $reach}]
  # no deeper than the edge of any other region that it would overlap, such as a pin channel
  set low [expr {$north ? [$core yMax] - $reach : [$core yMin]}]
  set high [expr {$north ? [$core yMax] : [$core yMin] + $reach}]
  foreach other [$block getRegions] {
    set other_box [lindex [$other getBoundaries] 0]
    if {[$other_box xMax] <= $west || [$other_box xMin] >= $east} continue
    if {$north} {
      set low [expr {max($low, [$other_box yMax])}]
    } else {
      set high [expr {min($high, [$other_box yMin])}]
    }
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west $low $east $high
  set group [odb::dbGroup_create $region $name]
  set members {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        lappend members [$inst getName]
        break
      }
    }
  }
  if {[llength $members] < $least} {
    error "floorplan: $name holds [llength $members] cells ($members), at least $least expected"
  }
  puts "$name: [llength $members] cells by $pin"
}

# the ready register stands by the ready pin, because the output budget leaves 334 ps from its clock to the
# pin; both reset synchronizers stand by the reset pin, so that the raw reset stays short to their
# asynchronous pins (one core period from the chip's launch at the mean clock arrival)
pin_region ready_port desc_ready {{ready$*}} 1
pin_region reset_entry rst_n {u_reset_sync.* u_port_reset_sync.*} 4

report_design_area
save_stage 2_floorplan
