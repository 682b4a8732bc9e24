# libraries of the slow and fast corners and the layout views, shared by every stage
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(BLOCK_DIRS)]} {
  foreach dir $::env(BLOCK_DIRS) {
    read_lef $dir/views/[file tail $dir].lef
  }
}

# the slow corner for setup and the fast one for hold, repaired together
define_corners ss ff
foreach corner {ss ff} process {SS FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*] 0]
    }
  }
  # the SRAMs have a typical view only, derated in the constraints
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  if {[info exists ::env(BLOCK_DIRS)]} {
    foreach dir $::env(BLOCK_DIRS) {
      read_liberty -corner $corner $dir/views/[file tail $dir]_$corner.lib
    }
  }
}

# the smallest cells crowd the pins, DFFHQx4 has no scan twin, and scan flops come only from the scan step
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDFL* ICG*}

source $platform/setRC.tcl
# the platform gives M8 and M9 no resistance, which stops the drop analysis of the top's mesh
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# reads the checkpoint of a stage; behind a built tree the port budgets follow it
proc open_stage {name {tree_built 0}} {
  read_db $::build/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc constraints/$::design.sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# the kit's delay cells give about twice the hold delay of a buffer for the area, and are slow enough to cost
# setup wherever they land: only hold repair may use them, and it keeps the setup margin of the level
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_margin
  set_dont_use $::hold_cells
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# clock pins of the registers behind a clock gate, through the buffers that the tree put under it
proc gated_registers {gate} {
  set pins {}
  set pending [list [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst getFirstOutput] getNet]
      } else {
        lappend pins [get_pins [get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# every pin at its place in a table of a release's layout, so that the chip's floorplan around the block
# does not change; a port missing from the table, or a table entry with no port, stops the stage
proc place_pins_from_table {file} {
  set block [ord::get_db_block]
  set handle [open $file]
  set placed {}
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin places: $file names $name, which is no port of [$block getName]"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    dict set placed $name 1
  }
  close $handle
  foreach bterm [$block getBTerms] {
    if {![dict exists $placed [$bterm getName]]} {
      error "pin places: port [$bterm getName] has no place in $file"
    }
  }
  puts "pin places: [dict size $placed] pins from $file"
}
