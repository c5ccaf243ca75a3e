// One level with exactly 28% SLVT cells: 10 LVT, 8 RVT and 7 SLVT
module edge_level (a, y);
 input a;
 output y;

 wire [24:0] n;
 INVx1_ASAP7_75t_L l0 (.A(a), .Y(n[0]));
 INVx1_ASAP7_75t_L l1 (.A(n[0]), .Y(n[1]));
 INVx1_ASAP7_75t_L l2 (.A(n[1]), .Y(n[2]));
 INVx1_ASAP7_75t_L l3 (.A(n[2]), .Y(n[3]));
 INVx1_ASAP7_75t_L l4 (.A(n[3]), .Y(n[4]));
 INVx1_ASAP7_75t_L l5 (.A(n[4]), .Y(n[5]));
 INVx1_ASAP7_75t_L l6 (.A(n[5]), .Y(n[6]));
 INVx1_ASAP7_75t_L l7 (.A(n[6]), .Y(n[7]));
 INVx1_ASAP7_75t_L l8 (.A(n[7]), .Y(n[8]));
 INVx1_ASAP7_75t_L l9 (.A(n[8]), .Y(n[9]));
 INVx1_ASAP7_75t_R r0 (.A(n[9]), .Y(n[10]));
 INVx1_ASAP7_75t_R r1 (.A(n[10]), .Y(n[11]));
 INVx1_ASAP7_75t_R r2 (.A(n[11]), .Y(n[12]));
 INVx1_ASAP7_75t_R r3 (.A(n[12]), .Y(n[13]));
 INVx1_ASAP7_75t_R r4 (.A(n[13]), .Y(n[14]));
 INVx1_ASAP7_75t_R r5 (.A(n[14]), .Y(n[15]));
 INVx1_ASAP7_75t_R r6 (.A(n[15]), .Y(n[16]));
 INVx1_ASAP7_75t_R r7 (.A(n[16]), .Y(n[17]));
 INVx1_ASAP7_75t_SL s0 (.A(n[17]), .Y(n[18]));
 INVx1_ASAP7_75t_SL s1 (.A(n[18]), .Y(n[19]));
 INVx1_ASAP7_75t_SL s2 (.A(n[19]), .Y(n[20]));
 INVx1_ASAP7_75t_SL s3 (.A(n[20]), .Y(n[21]));
 INVx1_ASAP7_75t_SL s4 (.A(n[21]), .Y(n[22]));
 INVx1_ASAP7_75t_SL s5 (.A(n[22]), .Y(n[23]));
 INVx1_ASAP7_75t_SL s6 (.A(n[23]), .Y(y));
endmodule
