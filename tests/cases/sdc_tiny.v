// Small design of the hand-off SDC read-back test
module tiny (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire clk_b, d1, q1n, q2n;
  BUFx2_ASAP7_75t_L u_clkbuf (.A(clk), .Y(clk_b));
  BUFx2_ASAP7_75t_L u_in (.A(din), .Y(d1));
  DFFHQNx1_ASAP7_75t_L u_first (.D(d1), .CLK(clk_b), .QN(q1n));
  DFFHQNx1_ASAP7_75t_L u_second (.D(q1n), .CLK(clk_b), .QN(q2n));
  BUFx2_ASAP7_75t_L u_out (.A(q2n), .Y(dout));
endmodule
