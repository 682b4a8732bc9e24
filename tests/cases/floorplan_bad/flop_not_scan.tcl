# a cluster built as a spare one but without the spare prefix, and with a plain flop
set spare_prefix unused_
set spare_flop_cell DFFHQNx1
source tests/cases/spare/cluster.tcl
