# a cluster built as a spare one but without the spare prefix: its flop has no clock port to be stitched by
set spare_prefix unused_
source tests/cases/spare/cluster.tcl
