// Block level: 5 LVT, 3 RVT and 1 SLVT cells, with taps, fill, a decap and an SRAM
`timescale 1ns / 1ps
module blk (clk, a, y);
 input clk;
 input [1:0] a;
 output y;

 wire n1;
 wire \u_core/n2 ;
 wire [7:0] q;
 (* keep *)
 INVx1_ASAP7_75t_L \u_core/inv0 (.A(a[0]),
    .Y(n1));
 INVx1_ASAP7_75t_L inv1 (.A(n1), .Y(\u_core/n2 ));
 NAND2x1_ASAP7_75t_L nand0 (.A(n1), .B(a[1]), .Y(q[0]));
 DFFHQNx1_ASAP7_75t_L \u_core/state$_DFF_P_ (.CLK(clk), .D(q[0]), .QN(q[1]));
 TIELOx1_ASAP7_75t_L tie0 (.L(q[2]));
 INVx1_ASAP7_75t_R inv2 (.A(q[1]), .Y(q[3]));
 INVx1_ASAP7_75t_R inv3 (.A(q[3]), .Y(q[4]));
 NAND2x1_ASAP7_75t_R nand1 (.A(q[4]), .B(q[2]), .Y(q[5]));
 /* one fast gate
    on the output */
 NAND2x1_ASAP7_75t_SL nand2 (.A(q[5]), .B(\u_core/n2 ), .Y(y));
 TAPCELL_ASAP7_75t_R tap0 ();
 TAPCELL_ASAP7_75t_R tap1 ();
 FILLER_ASAP7_75t_R fill0 ();
 DECAPx2_ASAP7_75t_R decap0 ();
 sram_16x8 #(.INIT(1'b0)) u_sram (.clk(clk), .addr({q[1], q[0]}), .rd_out(q[7:6]));
 assign q[6] = 1'b0;
endmodule
