# one scan flop's scan input left open, beside a spare cluster whose flop is skipped
source tests/cases/spare/cluster.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
