# one spare cluster as the flow builds it, added to a netlist: every input on the cluster's tie net, no output
# connected
/^endmodule/i\
 TIELOx1_ASAP7_75t_R spare_99_tie (.L(spare_99_tie_lo));\
 INVx1_ASAP7_75t_R spare_99_inv_0 (.A(spare_99_tie_lo));\
 INVx1_ASAP7_75t_R spare_99_inv_1 (.A(spare_99_tie_lo));\
 BUFx2_ASAP7_75t_R spare_99_buf (.A(spare_99_tie_lo));\
 NAND2x1_ASAP7_75t_R spare_99_nand2_0 (.A(spare_99_tie_lo), .B(spare_99_tie_lo));\
 NAND2x1_ASAP7_75t_R spare_99_nand2_1 (.A(spare_99_tie_lo), .B(spare_99_tie_lo));\
 NOR2x1_ASAP7_75t_R spare_99_nor2_0 (.A(spare_99_tie_lo), .B(spare_99_tie_lo));\
 NOR2x1_ASAP7_75t_R spare_99_nor2_1 (.A(spare_99_tie_lo), .B(spare_99_tie_lo));\
 AND2x2_ASAP7_75t_R spare_99_and2 (.A(spare_99_tie_lo), .B(spare_99_tie_lo));\
 OR2x2_ASAP7_75t_R spare_99_or2 (.A(spare_99_tie_lo), .B(spare_99_tie_lo));\
 AOI21x1_ASAP7_75t_R spare_99_aoi21 (.A1(spare_99_tie_lo), .A2(spare_99_tie_lo), .B(spare_99_tie_lo));\
 OAI21x1_ASAP7_75t_R spare_99_oai21 (.A1(spare_99_tie_lo), .A2(spare_99_tie_lo), .B(spare_99_tie_lo));\
 AOI22x1_ASAP7_75t_R spare_99_aoi22 (.A1(spare_99_tie_lo), .A2(spare_99_tie_lo), .B1(spare_99_tie_lo), .B2(spare_99_tie_lo));\
 OAI22x1_ASAP7_75t_R spare_99_oai22 (.A1(spare_99_tie_lo), .A2(spare_99_tie_lo), .B1(spare_99_tie_lo), .B2(spare_99_tie_lo));\
 NAND3x1_ASAP7_75t_R spare_99_nand3 (.A(spare_99_tie_lo), .B(spare_99_tie_lo), .C(spare_99_tie_lo));\
 NOR3x1_ASAP7_75t_R spare_99_nor3 (.A(spare_99_tie_lo), .B(spare_99_tie_lo), .C(spare_99_tie_lo));\
 XOR2x1_ASAP7_75t_R spare_99_xor2 (.A(spare_99_tie_lo), .B(spare_99_tie_lo));\
 SDFHx1_ASAP7_75t_R spare_99_flop (.CLK(spare_99_tie_lo), .D(spare_99_tie_lo), .SE(spare_99_tie_lo), .SI(spare_99_tie_lo));
