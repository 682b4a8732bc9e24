# the changed nets routed in a session of their own, read from the patched DEF: every other net is made special,
# with its wires as fixed special shapes, so that the router treats them as obstacles and moves none of them
source flow/open.tcl
source flow/$design/settings.tcl
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

set changed [dict create]
set list [open $::env(CHANGED_NETS)]
foreach line [split [read $list] \n] {
  if {$line ne ""} {
    dict set changed [lindex [split $line \t] 0] 1
  }
}
close $list

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net FIXED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      # a via goes by its origin, the shape's corner less the via's own offset
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as $shapes special shapes, [dict size $changed] nets to route"

set eco_layers $::env(ECO_LAYERS)
set_routing_layers -signal $eco_layers
set_global_routing_layer_adjustment $eco_layers $layer_adjustment
global_route -guide_file $::env(GUIDE) -congestion_iterations $congestion_iterations
lassign [split $eco_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(DRC_REPORT) -droute_end_iter $route_iterations -verbose 1

# every changed net with two pins or more must now have wires
set open_nets {}
dict for {name _} $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets $name
  }
}
if {[llength $open_nets]} {
  puts "eco route: nets left without wires: $open_nets"
  exit 1
}
write_def $::env(ROUTED_DEF)
