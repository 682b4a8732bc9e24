# the list names the OR2 of cluster 11 by a name that no instance has
s/^spare_11_or2\t/spare_11_or2_0\t/
