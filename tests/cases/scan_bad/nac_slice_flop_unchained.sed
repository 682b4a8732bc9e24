# a tied flop like a spare one but without the spare prefix, so no chain passes an ordinary scan flop
/^endmodule/i\
 TIELOx1_ASAP7_75t_R unused_99_tie (.L(unused_99_tie_lo));\
 SDFHx1_ASAP7_75t_R unused_99_flop (.CLK(unused_99_tie_lo), .D(unused_99_tie_lo), .SE(unused_99_tie_lo), .SI(unused_99_tie_lo));
