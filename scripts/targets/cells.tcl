source scripts/targets/lefs.tcl
if {![file exists $::env(DEF)]} {
  error "cells: missing $::env(DEF)"
}
read_def $::env(DEF)
set block [ord::get_db_block]

if {[info exists ::env(CASE)]} {
  puts "case: $::env(CASE)"
  source $::env(CASE)
}

# fill and decap (CORE SPACER) are left out; taps count in the area but not as cells
set dbu [$block getDbUnitsPerMicron]
foreach key {cells slvt taps spacers srams blocks hold_buffers} {
  set count($key) 0
}
foreach key {cell_area sram_area hold_area} {
  set area($key) 0.0
}
set excluded {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    if {[string match fakeram* $name]} {
      incr count(srams)
      set area(sram_area) [expr {$area(sram_area) + $size}]
    } else {
      incr count(blocks)
      lappend blocks $name
    }
    continue
  }
  switch -glob [$master getType] {
    CORE_SPACER {
      incr count(spacers)
      lappend excluded $name
      continue
    }
    CORE_WELLTAP - ENDCAP* {
      incr count(taps)
      lappend excluded $name
      set area(cell_area) [expr {$area(cell_area) + $size}]
      continue
    }
  }
  incr count(cells)
  set area(cell_area) [expr {$area(cell_area) + $size}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr count(slvt)
  }
  # hold repair names its buffers hold<N>; anything else under that name breaks the count
  if {[string match hold* [$inst getName]]} {
    if {![regexp {^(BUF|HB)} $name]} {
      error "cells: [$inst getName] is a $name, not a hold buffer"
    }
    incr count(hold_buffers)
    set area(hold_area) [expr {$area(hold_area) + $size}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

file mkdir [file dirname $::env(REPORT)]
set handle [open $::env(REPORT) w]
puts $handle "design [$block getName]"
foreach key {cells slvt taps spacers srams blocks hold_buffers} {
  puts $handle "$key $count($key)"
}
foreach key {cell_area sram_area hold_area} {
  puts $handle [format "%s_um2 %.3f" $key $area($key)]
}
puts $handle [format "core_area_um2 %.3f" $core_area]
puts $handle "block_masters [lsort -unique $blocks]"
puts $handle "excluded [lsort -unique $excluded]"
close $handle
puts "report: $::env(REPORT)"
