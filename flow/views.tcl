# one corner's libraries only: with several corners loaded, every view gets the slow clock-to-output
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

file mkdir $build/views
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
