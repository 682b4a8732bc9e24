# the top's core a tenth lower, as if the outline had been cut after the freeze
set block [ord::get_db_block]
if {[$block getName] eq "nac_top"} {
  set core [$block getCoreArea]
  set smaller [odb::Rect]
  $smaller init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [$core dy] * 9 / 10}]
  $block setCoreArea $smaller
}
