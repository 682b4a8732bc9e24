# the change's connections on the release database: used spares leave their tie nets for the cone's nets, the
# register's data pin leaves the old cone, and every net whose pins change loses its wires
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_fail {message} {
  puts "eco apply: $message"
  exit 1
}

proc net_of {kind name pin} {
  set block [ord::get_db_block]
  switch $kind {
    register {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { eco_fail "no register $name" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { eco_fail "no net at $name/$pin" }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { eco_fail "no port $name" }
      return [$bterm getNet]
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        dict set ::changed $name new
      }
      return $net
    }
  }
  eco_fail "unknown net kind $kind"
}

set changed [dict create]
set used [dict create]
set plan [open $::env(PLAN)]
foreach line [split [read $plan] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] name pin kind target target_pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { eco_fail "no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { eco_fail "$name has no pin $pin" }
  set net [net_of $kind $target $target_pin]
  set old [$iterm getNet]

  if {[string match spare_* $name]} {
    # a spare must be free: inputs on its cluster's tie net, output open
    set tie [regsub {^(spare_[0-9]+)_.*$} $name {\1_tie_lo}]
    if {[$iterm isOutputSignal]} {
      if {$old ne "NULL"} { eco_fail "spare $name already drives [$old getName]" }
    } else {
      if {$old eq "NULL" || [$old getName] ne $tie} { eco_fail "spare input $name/$pin is not on $tie" }
      dict set changed $tie "tie net"
    }
    dict set used $name 1
  } elseif {$old ne "NULL"} {
    dict set changed [$old getName] "old cone"
  }
  # spares and their tie nets are dont_touch; they are freed for the edit and held again after it
  set held [list $inst [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  set held_nets {}
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      lappend held_nets $other
      $other setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $held 1]
  foreach other $held_nets {
    $other setDoNotTouch 1
  }
  if {![dict exists $changed [$net getName]]} {
    dict set changed [$net getName] [expr {$kind eq "new" ? "new" : "leaf"}]
  }
}
close $plan

# every net whose pins changed is routed again from nothing
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set out [open $::env(CHANGED_NETS) w]
dict for {name reason} $changed {
  puts $out "$name\t$reason\t[llength [[$block findNet $name] getITerms]]"
}
close $out

set out [open $::env(SPARES_USED) w]
puts $out "# instance\tcell\tx_um\ty_um\tconnections"
foreach name [lsort [dict keys $used]] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
  }
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%s" $name [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [join $pins " "]]
}
close $out

# marks that a DEF does not carry, for the session that reads the changed layout back
set out [open $::env(MARKS) w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $out "inst\t[$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $out "net\t[$net getName]"
  }
}
set property [odb::dbStringProperty_find $block spare_places]
if {$property eq "NULL"} { eco_fail "no spare_places record in the release database" }
puts $out "property\tspare_places\t[string map {\\ \\\\ \n \\n \t \\t} [$property getValue]]"
close $out

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
puts "eco apply: [dict size $used] spares used, [dict size $changed] nets to route"
