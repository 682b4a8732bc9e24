# the change's list without its line for spare_06_nor3, which the database still connects
set edited [file rootname $::report_file]_used.tsv
set source [open $::env(SPARES_USED)]
set sink [open $edited w]
foreach line [split [string trimright [read $source] \n] \n] {
  if {![string match "spare_06_nor3\[ \t\]*" $line]} {
    puts $sink $line
  }
}
close $source
close $sink
set ::env(SPARES_USED) $edited
