# the list names the spare NAND2 of cluster 6 that the change left on its tie net, not the one it used
s/^spare_06_nand2_1\t/spare_06_nand2_0\t/
