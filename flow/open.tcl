# libraries of the slow corner and the layout views, shared by every stage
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
    read_lef $dir/abstract.lef
  }
}

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(BLOCK_DIRS)]} {
  foreach dir $::env(BLOCK_DIRS) {
    read_liberty $dir/timing_ss.lib
  }
}

# the smallest cells crowd the pins, DFFHQx4 has no scan twin, and scan flops come only from the scan step
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDFL* ICG*}

source $platform/setRC.tcl
# the platform gives M8 and M9 no resistance, which stops the drop analysis of the top's mesh
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# reads the checkpoint of a stage, or nothing for the first
proc open_stage {name} {
  read_db $::build/$name.odb
  read_sdc constraints/$::design.sdc
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}
