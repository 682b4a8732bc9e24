read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# a kept case edits the loaded design before the netlist is written
if {[info exists ::env(CASE)]} {
  puts "case: $::env(CASE)"
  source $::env(CASE)
}

# scan flops on stitched chains only; spare flops have their scan input on their cluster's tie net and stay
# off the chains until a metal-only change uses them
proc driven {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {![string match CORE_TIE* [[[$iterm getInst] getMaster] getType]]}]
    }
  }
  return 0
}

set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  incr scan_flops
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || ![driven $net]} {
    error "stage netlist: scan input of [$inst getName] is not on a chain"
  }
}
if {$scan_flops == 0} {
  error "stage netlist: no scan flop in $::env(STAGE_DB)"
}
puts "stage netlist: $scan_flops scan flops, all on chains, and $spare_flops spare flops off them"

# physical-only cells have no logic to compare
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP|COVER)} [$master getType]]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "stage netlist: left out [join $physical { }]"

write_verilog -remove_cells $physical $::env(NETLIST)
