# a spare cluster's NAND drives the data input of the first flop, as a metal-only change would connect it
/^endmodule/i\
 TIELOx1_ASAP7_75t_R spare_99_tie (.L(spare_99_tie_lo));\
 NAND2x1_ASAP7_75t_R spare_99_nand2_0 (.A(spare_99_tie_lo),\
    .B(spare_99_tie_lo),\
    .Y(spare_99_used));
0,/^    \.D([^)]*)/s//    .D(spare_99_used)/
