# the top's core 1.5% lower, which keeps utilization in the old band of 52% to 54% but over 53.0%
set block [ord::get_db_block]
if {[$block getName] eq "nac_top"} {
  set core [$block getCoreArea]
  set smaller [odb::Rect]
  $smaller init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [$core dy] * 985 / 1000}]
  $block setCoreArea $smaller
}
