# the first exclusive or of the netlist becomes its complement
0,/^ XOR2x\([0-9p]*\)_ASAP7_75t_\([RLS]*\) /s// XNOR2x\1_ASAP7_75t_\2 /
