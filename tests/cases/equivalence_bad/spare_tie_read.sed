# the first scan enable on a line of its own is taken from a spare cluster's tie net
/^endmodule/i\
 TIELOx1_ASAP7_75t_R spare_99_tie (.L(spare_99_tie_lo));\
 INVx1_ASAP7_75t_R spare_99_inv_0 (.A(spare_99_tie_lo));
0,/^    \.SE([^t][^)]*)/s//    .SE(spare_99_tie_lo)/
