// Simulation model of the kit's fakeram_256x128 in which a write overwrites the addressed word
module fakeram_256x128
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 128;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;
   parameter corrupt_mem_on_X_p = 1;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];

   integer j;

   // Read before write, and rd_out holds while ce_in is low
   always @(posedge clk)
   begin
      if (ce_in)
      begin
         if (corrupt_mem_on_X_p &&
             ((^we_in === 1'bx) || (^addr_in === 1'bx))
            )
         begin
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= {BITS{1'bx}};
         end
         else if (we_in)
         begin
            mem[addr_in] <= wd_in;
         end
         rd_out <= mem[addr_in];
      end
   end

endmodule
