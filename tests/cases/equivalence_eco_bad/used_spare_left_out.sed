# the list leaves out a used spare of the cone, so the job would take out the NOR3 that drives eco_lldp_3
/^spare_11_nor3\t/d
