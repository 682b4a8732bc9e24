# the change's list with a line for a free inverter of cluster 06, giving the connections that the database holds
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare [$block findInst spare_06_inv_0]
lassign [$spare getLocation] x y
set pins {}
foreach iterm [$spare getITerms] {
  if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
  lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
}
set edited [file rootname $::report_file]_used.tsv
file copy -force $::env(SPARES_USED) $edited
set sink [open $edited a]
puts $sink [join [list spare_06_inv_0 [[$spare getMaster] getName] [format %.3f [expr {$x / double($dbu)}]] \
  [format %.3f [expr {$y / double($dbu)}]] [join $pins]] \t]
close $sink
set ::env(SPARES_USED) $edited
