// Two chains, each through one scan_block, with flops of the top around it
module scan_top (clk,
    rst_n,
    scan_en,
    a,
    scan_in,
    scan_out,
    y);
 input clk;
 input rst_n;
 input scan_en;
 input a;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output [1:0] y;

 wire se;
 wire \block_scan_out[0] ;
 wire \block_scan_out[1] ;
 wire t0;
 wire t1;
 wire t2;
 wire t2_n;
 wire in1;
 wire b;

 BUFx4f_ASAP7_75t_R se_buffer (.A(scan_en),
    .Y(se));
 TIEHIx1_ASAP7_75t_L tie (.H(b));
 SDFHx1_ASAP7_75t_L \t0$_DFF_P_  (.CLK(clk),
    .QN(t0),
    .D(a),
    .SE(se),
    .SI(scan_in[0]));
 scan_block u_block0 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(se),
    .scan_in(t0),
    .scan_out(\block_scan_out[0] ),
    .a(a),
    .b(b),
    .y(y[0]));
 SDFHx1_ASAP7_75t_L \t1$_DFF_P_  (.CLK(clk),
    .QN(t1),
    .D(y[0]),
    .SE(se),
    .SI(\block_scan_out[0] ));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[1]),
    .Y(in1));
 scan_block u_block1 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(se),
    .scan_in(in1),
    .scan_out(\block_scan_out[1] ),
    .a(t1),
    .b(b),
    .y(y[1]));
 SDFHx1_ASAP7_75t_R \t2$_DFF_P_  (.CLK(clk),
    .QN(t2),
    .D(y[1]),
    .SE(se),
    .SI(\block_scan_out[1] ));
 INVx2_ASAP7_75t_L output1 (.A(t2),
    .Y(t2_n));
 assign scan_out[0] = t1;
 assign scan_out[1] = t2_n;
endmodule
