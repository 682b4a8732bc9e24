# a cluster at the top built as a spare one but without the spare prefix: its tied scan flop is on no chain
set spare_prefix unused_
source tests/cases/spare/cluster.tcl
