// Top level whose own cells are mostly SLVT: 2 LVT, 1 RVT and 6 SLVT
module top (clk, a, y);
 input clk;
 input [1:0] a;
 output y;

 wire [7:0] n;
 blk u_blk0 (.clk(clk), .a(a), .y(n[0]));
 blk u_blk1 (.clk(clk), .a(a), .y(n[1]));
 INVx1_ASAP7_75t_L inv0 (.A(n[0]), .Y(n[2]));
 DFFHQNx1_ASAP7_75t_L flop0 (.CLK(clk), .D(n[2]), .QN(n[3]));
 INVx1_ASAP7_75t_R inv1 (.A(n[3]), .Y(n[4]));
 INVx1_ASAP7_75t_SL inv2 (.A(n[4]), .Y(n[5]));
 INVx1_ASAP7_75t_SL inv3 (.A(n[5]), .Y(n[6]));
 NAND2x1_ASAP7_75t_SL nand0 (.A(n[6]), .B(n[1]), .Y(n[7]));
 NAND2x1_ASAP7_75t_SL nand1 (.A(n[7]), .B(n[0]), .Y(y));
 INVx1_ASAP7_75t_SL inv4 (.A(n[7]), .Y());
 INVx1_ASAP7_75t_SL inv5 (.A(n[6]), .Y());
endmodule
