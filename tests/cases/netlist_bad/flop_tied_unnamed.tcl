# a cluster built as a spare one but without the spare prefix: its tied flop is an ordinary flop off the chains
set spare_prefix unused_
source tests/cases/spare/cluster.tcl
