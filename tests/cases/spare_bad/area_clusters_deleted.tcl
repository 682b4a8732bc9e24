# seven of the slice's 18 clusters taken out with their tie nets and record lines, which leaves about 1.39% of the
# cells in spares
set block [ord::get_db_block]
set gone {11 12 13 14 15 16 17}
foreach cluster $gone {
  [$block findNet spare_${cluster}_tie_lo] setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster] && $cluster in $gone} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach cluster $gone {
  odb::dbNet_destroy [$block findNet spare_${cluster}_tie_lo]
}
set record [odb::dbStringProperty_find $block spare_places]
set kept {}
foreach line [split [$record getValue] \n] {
  if {![regexp {^spare_([0-9]+)_} $line -> cluster] || $cluster ni $gone} {
    lappend kept $line
  }
}
$record setValue [join $kept \n]
