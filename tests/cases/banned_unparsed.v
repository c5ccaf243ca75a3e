// A statement that is no declaration and no instance
module blk (a, y);
  input a;
  output y;

  BUFx4_ASAP7_75t_R u_buf .A(a), .Y(y);
endmodule
