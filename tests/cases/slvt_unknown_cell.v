// A cell that no LEF holds
module blk (a, y);
 input a;
 output y;

 INVx1_ASAP7_75t_L inv0 (.A(a), .Y(y));
 HAxp5_ASAP7_75t_L half0 (.A(a), .B(a), .SN());
endmodule
