// Top level: two blocks and 4 LVT, 2 RVT and 1 SLVT cells of its own
module top (clk, a, y);
 input clk;
 input [1:0] a;
 output [1:0] y;

 wire [3:0] n;
 blk u_blk0 (.clk(clk), .a(a), .y(n[0]));
 blk u_blk1 (.clk(clk), .a({a[0], a[1]}), .y(n[1]));
 INVx1_ASAP7_75t_L inv0 (.A(n[0]), .Y(n[2]));
 INVx1_ASAP7_75t_L inv1 (.A(n[1]), .Y(n[3]));
 NAND2x1_ASAP7_75t_L nand0 (.A(n[2]), .B(n[3]), .Y(y[0]));
 DFFHQNx1_ASAP7_75t_L flop0 (.CLK(clk), .D(n[2]), .QN());
 INVx1_ASAP7_75t_R inv2 (.A(n[3]), .Y());
 NAND2x1_ASAP7_75t_R nand1 (.A(n[2]), .B(n[0]), .Y());
 INVx1_ASAP7_75t_SL inv3 (.A(n[1]), .Y(y[1]));
 TAPCELL_ASAP7_75t_R tap0 ();
endmodule
