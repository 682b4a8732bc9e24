set database $::env(TOP_DIR)/final.odb
if {![file exists $database]} {
  error "budgets: missing $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set lines [list "design [$block getName]" "die [microns [$die xMax]] [microns [$die yMax]]"]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $slice]
  if {$inst eq "NULL"} {
    error "budgets: no instance $slice in [$block getName]"
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set clock [$inst findITerm clk]
  if {$clock eq "NULL"} {
    error "budgets: $slice has no clk pin"
  }
  lassign [$clock getAvgXY] found clock_x clock_y
  if {!$found} {
    error "budgets: $slice/clk has no shape"
  }
  lappend lines [join [list slice $slice master [[$inst getMaster] getName] origin [microns $x] [microns $y] \
    orient [$inst getOrient] status [$inst getPlacementStatus] \
    box [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    clock_pin [microns $clock_x] [microns $clock_y]]]
}

set handle [open $::env(REPORT) w]
puts $handle [join $lines \n]
close $handle
puts "report: $::env(REPORT)"
