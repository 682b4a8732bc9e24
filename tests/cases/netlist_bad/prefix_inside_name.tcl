# the spare prefix inside a hierarchical name marks no spare
set spare_prefix u_lookup.spare_
source tests/cases/spare/cluster.tcl
