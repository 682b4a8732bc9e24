# spares of the release database, and the places of the cone's registers, for the choice of spares
set design $::env(DESIGN)
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set out [open $::env(SURVEY) w]
puts $out "# kind\tinstance\tmaster\tx_um\ty_um\tstate"
set free 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [[$inst getMaster] getName]
  set tie [regsub {^(spare_[0-9]+)_.*$} $name {\1_tie_lo}]
  set state free
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ![string match *_tie_lo $name] && [$net getName] ne $tie} {
        set state used
      }
    } elseif {$net eq "NULL" || [$net getName] ne $tie} {
      set state used
    }
  }
  if {[string match *_tie $name] || [string match *_flop $name]} {
    set state held
  }
  if {$state eq "free"} {
    incr free
  }
  lassign [centre $inst] x y
  puts $out [format "spare\t%s\t%s\t%.3f\t%.3f\t%s" $name $master $x $y $state]
}

# registers of the cone, by the leaves' list
set leaves [open $::env(LEAVES)]
foreach line [split [read $leaves] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] input kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco survey: no port $name"
    }
    set box [$bterm getBBox]
    puts $out [format "port\t%s\t-\t%.3f\t%.3f\t-" $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco survey: no register $name in the release database"
  }
  if {[$inst findITerm $pin] eq "NULL"} {
    error "eco survey: register $name has no pin $pin"
  }
  lassign [centre $inst] x y
  puts $out [format "register\t%s\t%s\t%.3f\t%.3f\t%s" $name [[$inst getMaster] getName] $x $y $pin]
}
close $leaves
close $out
puts "eco survey: $free free spare gates"
