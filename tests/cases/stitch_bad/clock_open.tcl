# one scan flop's clock pin left open, beside a spare cluster whose tied flop is passed by
source tests/cases/spare/cluster.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}
