// A block without banned cells
module blk (a, b, y);
  input a;
  input b;
  output y;
  wire n1;

  BUFx4_ASAP7_75t_R u_buf (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_R u_nand (.A(n1), .B(b), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
