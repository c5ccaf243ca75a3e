// Scan block of four flops behind a clock gate, in the layout's netlist style
module scan_block (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out,
    a,
    b,
    y);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 output scan_out;
 input a;
 input b;
 output y;

 wire gclk;
 wire se;
 wire zero;
 wire d0;
 wire q0;
 wire q1;
 wire q1_hold;
 wire q2;
 wire q2_n;
 wire q3;
 wire d3;

 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en),
    .Y(se));
 TIELOx1_ASAP7_75t_L tie (.L(zero));
 ICGx1_ASAP7_75t_R u_gate (.CLK(clk),
    .ENA(a),
    .SE(se),
    .GCLK(gclk));
 AND2x2_ASAP7_75t_R g0 (.A(a),
    .B(b),
    .Y(d0));
 SDFHx1_ASAP7_75t_L \f0$_DFF_P_  (.CLK(clk),
    .QN(q0),
    .D(d0),
    .SE(se),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \f1$_DFF_P_  (.CLK(gclk),
    .QN(q1),
    .D(q0),
    .SE(se),
    .SI(q0));
 HB1xp67_ASAP7_75t_R hold1 (.A(q1),
    .Y(q1_hold));
 SDFHx1_ASAP7_75t_SL \f2$_DFF_P_  (.CLK(gclk),
    .QN(q2),
    .D(q1),
    .SE(se),
    .SI(q1_hold));
 INVx1_ASAP7_75t_R stitch_inverter (.A(q2),
    .Y(q2_n));
 NAND2x1_ASAP7_75t_R g3 (.A(q2),
    .B(rst_n),
    .Y(d3));
 SDFHx1_ASAP7_75t_L \f3$_DFF_P_  (.CLK(clk),
    .QN(q3),
    .D(d3),
    .SE(se),
    .SI(q2_n));
 BUFx2_ASAP7_75t_L scan_out_buffer (.A(q3),
    .Y(scan_out));
 AND2x2_ASAP7_75t_R g4 (.A(q3),
    .B(zero),
    .Y(y));
 TAPCELL_ASAP7_75t_L PHY_TAPCELL_ROW_0 ();
endmodule
