// An instance cut short
module blk (a, y);
 input a;
 output y;

 INVx1_ASAP7_75t_L inv0 (.A(a), .Y(y);
 INVx1_ASAP7_75t_R inv1 (.A(a), .Y());
endmodule
