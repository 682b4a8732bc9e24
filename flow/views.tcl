# one corner's libraries only: with several corners loaded, the fast view takes the slow minimum period
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
set blocks [expr {[info exists ::env(BLOCK_DIRS)] ? $::env(BLOCK_DIRS) : {}}]
foreach dir $blocks {
  read_lef $dir/views/[file tail $dir].lef
}

# the files of the slow corner's release, at this corner
set process [dict get {ss SS tt TT ff FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set slow [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
    read_liberty [string map [list _SS_ _${process}_] $slow]
  }
}
# the SRAMs have a typical view only, derated in the SDC
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
# hardened blocks at this corner only
foreach dir $blocks {
  read_liberty $dir/views/[file tail $dir]_$corner.lib
}

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the timing view takes no port drivers, which would count into every arc; its clock arcs follow the tree
set ::views 1
set ::clock_tree_built 1
read_db $build/final/final.odb
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
read_spef $build/final/final.spef

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
file mkdir $views_dir
if {$corner eq "ss"} {
  # pdngen made supply pins of the mesh and also of each rail and strap end at the die edge (M1, M2, M6 and
  # M8 at the top), which the chip would take for connections under the blockage: keep the mesh's alone.
  # The session saves nothing, so only the abstract loses them.
  if {[info exists ::env(SUPPLY_PIN_LAYER)]} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        set shapes {}
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $::env(SUPPLY_PIN_LAYER)} {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        if {[llength $shapes]} {
          set pin [odb::dbBPin_create $bterm]
          foreach shape $shapes {
            odb::dbBox_create $pin {*}$shape
          }
          $pin setPlacementStatus $status
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
