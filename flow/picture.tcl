# pictures of a checkpoint, drawn by openroad: the layout, and the congestion of a global route of it
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
source flow/$::env(DESIGN)/settings.tcl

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
read_def $build/$::env(STAGE).def

if {$::env(PICTURE) eq "layout"} {
  # cells and macros; the wires and the power mesh would hide them
  set hide {-display_option {"Instances/Physical/*" false} -display_option {"Nets/Signal" false} -display_option {"Nets/Clock" false} -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false}}
  # drawn four times as large as wanted and shrunk after, since the viewer leaves out cells under a pixel; over
  # exactly the die, so that the spare clusters can be framed by their DEF places
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
  save_image -area $area -width 4800 {*}$hide $build/layout_large.png
  save_image -area $area -width 3200 {*}$hide $build/layout_small_large.png
} else {
  # the map comes from openroad's own global route of the placement, with the flow's layers and adjustment
  set_routing_layers -signal $signal_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  # the router's congestion loop here frees the clock nets' non-default rules one at a time and routes again,
  # which ran for over 20 minutes on the slice, so the map is drawn without them
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  global_route -allow_congestion
  set heat {-display_option {"Heat Maps/Routing Congestion" true} -display_option {"Instances/Physical/*" false}}
  save_image -width 1200 {*}$heat $build/congestion.png
  save_image -width 700 {*}$heat $build/congestion_small.png
}
