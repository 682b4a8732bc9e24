# the kit's cell models come in RVT only, and every threshold of a cell has the same function
s/^\( [A-Za-z0-9]*_ASAP7_75t_\)S*L /\1R /
