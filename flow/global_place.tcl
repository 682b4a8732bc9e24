source flow/open.tcl
source flow/$design/settings.tcl
open_stage 4_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# one entry buffer per net and region: a net from outside with several loads in a region (its group's cells
# and the SRAMs that border it) reaches them through one buffer in the group, kept from repair, because the
# repairs otherwise split such a net outside the region and bring it in several times
proc region_srams {box} {
  set margin [expr {round(($::macro_halo + 0.5) * $::dbu)}]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    if {[$bbox yMax] <= [$box yMin] || [$bbox yMin] >= [$box yMax]} continue
    if {abs([$bbox xMax] - [$box xMin]) <= $margin || abs([$bbox xMin] - [$box xMax]) <= $margin} {
      dict set found $inst 1
    }
  }
  return $found
}

proc clock_or_constant {net} {
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "clk"} {
      return 1
    }
    if {[$iterm isOutputSignal] && [regexp {^(TIE|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

foreach region [$block getRegions] {
  if {![string match channel* [$region getName]]} continue
  set entry_master [[ord::get_db] findMaster $entry_buffer]
  set group [$block findGroup [$region getName]]
  set box [lindex [$region getBoundaries] 0]
  set inside [region_srams $box]
  foreach inst [$group getInsts] {
    dict set inside $inst 1
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [clock_or_constant $net]} continue
    set driven_inside 0
    set loads {}
    foreach iterm [$net getITerms] {
      set inside_pin [dict exists $inside [$iterm getInst]]
      if {[$iterm isOutputSignal]} {
        set driven_inside $inside_pin
      } elseif {$inside_pin} {
        lappend loads $iterm
      }
    }
    if {$driven_inside || [llength $loads] < 2} continue
    set name [$region getName]_entry_$count
    set buffer [odb::dbInst_create $block $entry_master ${name}_buffer]
    set inner [odb::dbNet_create $block $name]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $group addInst $buffer
    $buffer setDoNotTouch 1
    incr count
  }
  puts "[$region getName]: $count entry buffers"
}
global_connect

# a first placement for the scan chains to follow
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $place_density

# spare gates, fixed among the placed cells
source flow/spares.tcl
create_spare_clusters [$spare_targets]

save_stage 5_gpl
