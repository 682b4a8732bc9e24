source flow/open.tcl
source flow/$design/settings.tcl
source tools/router.tcl
open_stage 7_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock wires are priced on M5, where the tree's upper levels run
set_wire_rc -clock -layer $clock_wire_layer

# the SRAMs come off the clock while the tree is built, or the builder gives them a macro tree of their own;
# hardened blocks stay on it, balanced by the tree delay that their timing views give
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "clock tree: [$inst getName] has no connected clock pin"
  }
  lappend sram_pins $pin [[$pin getNet] getName]
  $pin disconnect
}

# core tree
build_clock_tree $clock_root_buffer $clock_buffers $clock_tree_skew $clock_cluster_size $clock_cluster_diameter \
  $clock_sink_slew

# a clock gate stays where its enable logic drew it, while the builder puts its branch's first buffer among
# the gated registers; a gate far from that buffer drives the whole distance alone and makes its branch late,
# so it moves beside the buffer, and the enable, which has a whole cycle, takes the longer wire
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $loads] != 1} continue
  lassign [$inst getLocation] x y
  lassign [[lindex $loads 0] getLocation] load_x load_y
  if {abs($x - $load_x) + abs($y - $load_y) > $clock_gate_reach * $dbu} {
    $inst setLocation $load_x $load_y
    puts [format "clock tree: %s moved %.1f um to its branch's first buffer" [$inst getName] \
      [expr {(abs($x - $load_x) + abs($y - $load_y)) / double($dbu)}]]
  }
}
detailed_placement
estimate_parasitics -placement
even_clock_tree

# each SRAM clock pin joins the nearest last-level net of the register tree under its own clock net, reached
# through tree buffers only, so that no SRAM lands behind a clock gate
proc leaf_nets {root} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    set buffers 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
        incr registers
      } elseif {[regexp {^BUFx} [$master getName]]} {
        incr buffers
        set output [[$load getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$registers && !$buffers} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend leaves $net [$driver getBBox]
      }
    }
  }
  return $leaves
}
set sram_count 0
set sram_feeds [dict create]
foreach {pin root} $sram_pins {
  set leaves [leaf_nets $root]
  if {![llength $leaves]} {
    error "clock tree: no register leaf under $root"
  }
  set pin_box [$pin getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach {net driver_box} $leaves {
    set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $px) + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  # a buffer of its own beside the SRAM, fed from the net above that leaf, keeps the SRAM at the flops'
  # depth without loading the leaf with the SRAM's 25 fF clock pin
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set name clkbuf_sram_[incr sram_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_sram_buffer] $name]
  set sram_net [odb::dbNet_create $block clknet_sram_$sram_count]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  # the rows beside an SRAM's pin edge end in its halo, and their rails are fed from the nearest strap inside
  # the channel only, so the strong buffer goes a little way in from the row end rather than onto it
  set sram_box [[$pin getInst] getBBox]
  set inset [expr {round(($macro_halo + $clock_sram_inset) * [$block getDbUnitsPerMicron])}]
  if {abs($px - [$sram_box xMax]) < abs($px - [$sram_box xMin])} {
    set px [expr {$px + $inset}]
  } else {
    set px [expr {$px - $inset}]
  }
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  # nets further up the tree, for the schedule below
  set ancestors {}
  set net $parent
  while {[llength $ancestors] < $clock_sram_levels} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    lappend ancestors $net
  }
  dict set sram_feeds [[$pin getInst] getName] [list $buffer $ancestors]
  puts [format "clock tree: %s/clk on %s beside %s, %.1f um from it" [[$pin getInst] getName] $name \
    [$leaf_buffer getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
global_connect
detailed_placement
even_clock_tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock schedule: the SRAMs' clock wires, whose delay is the same at every corner, put some SRAMs up to
# 50 ps after their write-data flops at FF, and hold repair padded every write-data bit. Such an SRAM is fed
# one level further up the tree while its worst hold slack at FF gains, the setup into it at SS stays met and
# its clock comes no earlier than a few ps before the level's earliest flop at SS, which bounds the skew.
proc sram_timing {name} {
  set pins [get_pins $name/*]
  set hold [get_property [lindex [find_timing_paths -to $pins -path_delay min -corner ff -group_path_count 1] 0] slack]
  set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max -corner ss -group_path_count 1] 0] slack]
  list $hold $setup [get_property [get_pins $name/clk] arrival_max_rise]
}
set earliest ""
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(ICG|fakeram)} $master] || [[[ord::get_db] findMaster $master] isBlock]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
  }
}
dict for {name feed} $sram_feeds {
  lassign $feed buffer ancestors
  set input [$buffer findITerm A]
  lassign [sram_timing $name] hold setup arrival
  set level 0
  set stop ""
  foreach net $ancestors {
    set current [$input getNet]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    lassign [sram_timing $name] next_hold next_setup next_arrival
    if {$next_hold < $hold + $clock_sram_gain || $next_setup < 0 || $next_arrival < $earliest - $clock_sram_below} {
      set stop [format ", not higher: hold %.1f, setup %.1f, clock %.1f against the earliest flop's %.1f" \
        $next_hold $next_setup $next_arrival $earliest]
      $input disconnect
      $input connect $current
      estimate_parasitics -placement
      break
    }
    lassign [list $next_hold $next_setup $next_arrival] hold setup arrival
    incr level
  }
  puts [format "clock tree: %s/clk fed %d levels above its leaf, at %.1f ps at SS, hold %.1f ps at FF, setup %.1f ps at SS%s" \
    $name $level $arrival $hold $setup $stop]
}

# each hardened block's clock pin is balanced against the block's own mean insertion delay, which its final
# report gives: delay buffers ahead of the pin bring the block's registers to the mean arrival of this level's
# own registers, since the tree builder balances a block by its latest register alone
if {[info exists ::env(BLOCK_DIRS)]} {
  foreach type {-cell_delay -net_delay} {
    set_timing_derate -early $type 1.0
    set_timing_derate -late $type 1.0
  }
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeram*]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells */fakeram*]
  set own {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[regexp {^ICG} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    lappend own [get_property $pin arrival_max_rise]
  }
  set own_mean [expr {[::tcl::mathop::+ {*}$own] / [llength $own]}]
  foreach dir $::env(BLOCK_DIRS) {
    set handle [open $dir/reports/12_final.txt]
    regexp -line {^clock_insertion_mean_ps ([0-9.]+)} [read $handle] -> block_mean
    close $handle
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne [file tail $dir]} continue
      set pin [get_pins [$inst getName]/clk]
      set target [expr {$own_mean - $block_mean}]
      set added 0
      set previous [get_property $pin arrival_max_rise]
      while {[get_property $pin arrival_max_rise] < $target - $clock_balance_tolerance && $added < 12} {
        set previous [get_property $pin arrival_max_rise]
        set box [[$inst findITerm clk] getBBox]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 1.0}]]
        insert_buffer -load_pins [list $pin] -buffer_cell $clock_delay_buffer -location $location \
          -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock
        estimate_parasitics -placement
        incr added
      }
      # the last buffer takes the size that brings the pin nearest the target, since one buffer with its wire
      # can be a step of 30 ps, and stays only if it brings the pin nearer than it was without it
      if {$added} {
        set last [[[$inst findITerm clk] getNet] getFirstOutput]
        set last [$last getInst]
        set best [$last getMaster]
        set best_error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
        foreach size $clock_balance_sizes {
          $last swapMaster [[ord::get_db] findMaster $size]
          estimate_parasitics -placement
          set error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
          if {$error < $best_error} {
            set best [$last getMaster]
            set best_error $error
          }
        }
        $last swapMaster $best
        estimate_parasitics -placement
        if {$best_error > $target - $previous} {
          remove_buffers [list [$last getName]]
          estimate_parasitics -placement
          incr added -1
        }
      }
      puts [format "clock tree: %s/clk at %.1f ps for a target of %.1f ps (own mean %.1f, block mean %.1f), %d delay buffers" \
        [$inst getName] [get_property $pin arrival_max_rise] $target $own_mean $block_mean $added]
    }
  }
  detailed_placement
  read_sdc constraints/$design.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# registers clocked late on purpose: delay buffers ahead of a clock gate move the clock of all its registers,
# one at a time up to the count, while they stay no later than the latest other register, so that the skew
# does not grow
proc latest_arrival {pins} {
  set latest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}
foreach {gate count} $clock_late_gates {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    error "clock tree: no clock gate $gate"
  }
  set pin [get_pins $gate/CLK]
  set gated [gated_registers $gate]
  set others {}
  foreach register [all_registers -clock [get_clocks core_clk] -clock_pins] {
    # an SRAM's clock at this stage is no bound: the top's queue read 460 ps here and came out under the
    # flops once routed
    if {[string match fakeram* [get_property [get_cells -of_objects $register] ref_name]]} continue
    if {[lsearch -exact $gated $register] < 0} {
      lappend others $register
    }
  }
  set ceiling [latest_arrival $others]
  set before [latest_arrival $gated]
  lassign [$inst getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set name [string map {. _} $gate]
  set added 0
  while {$added < $count} {
    insert_buffer -load_pins [list $pin] -buffer_cell $clock_late_buffer -location $location \
      -buffer_name ${name}_late -net_name ${name}_late_clock
    estimate_parasitics -placement
    if {[latest_arrival $gated] > $ceiling} {
      remove_buffers [list [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] getName]]
      estimate_parasitics -placement
      break
    }
    incr added
  }
  puts [format "clock tree: %s registers from %.1f to %.1f ps through %d delay buffers, the latest other register at %.1f ps" \
    $gate $before [latest_arrival $gated] $added $ceiling]
}
if {[llength $clock_late_gates]} {
  detailed_placement
  estimate_parasitics -placement
}

# spare flops, kept off the tree since the tree builder stops on an untouchable register
source flow/spares.tcl
create_spare_flops

# timing repair
repair_timing -setup -repair_tns 100 -setup_margin $setup_repair_margin
repair_hold $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 8_cts

source flow/report.tcl
report_stage 8_cts
