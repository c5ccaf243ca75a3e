// A top with banned cells: two BUFx2, one AOI22xp5 of flavour L
module top (a, b, c, d, y, z);
  input a;
  input b;
  input c;
  input d;
  output y;
  output z;
  wire n1;
  wire n2;

  BUFx2_ASAP7_75t_R u_buf0 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R \u_buf1[0]  (.A(b), .Y(n2));
  AOI22xp5_ASAP7_75t_L u_aoi (.A1(n1), .A2(n2), .B1(c), .B2(d), .Y(y));
  AOI22xp5_ASAP7_75t_R u_aoi_r (.A1(n1), .A2(n2), .B1(c), .B2(d), .Y(z));
  blk u_blk (.a(a), .b(b), .y());
endmodule
