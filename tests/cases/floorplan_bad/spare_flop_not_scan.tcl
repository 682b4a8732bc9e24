# a spare cluster whose flop is a plain one: the prefix does not lift the full-scan rule from it
set spare_flop_cell DFFHQNx1
source tests/cases/spare/cluster.tcl
