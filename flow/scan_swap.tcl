source flow/open.tcl
source flow/$design/settings.tcl
open_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]

# every flop without an asynchronous reset becomes a scan flop of the same size and threshold;
# the flops with an asynchronous reset are the reset synchronizers, which stay plain
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $master_name]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![regexp {^(SDFH|ICG)} $master_name]} {
      error "scan swap: no scan twin for [$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"
if {$swapped == 0} {
  error "scan swap: no flop swapped"
}
save_stage 4_scan
