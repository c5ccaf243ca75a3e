// Scan shift through every chain of the gate netlist `DUT at once
`timescale 1ns/1ps

module scan_flush_tb;

  parameter CHAINS = 1;
  parameter CYCLES = 64;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  reg [CHAINS-1:0] pattern [0:CYCLES-1];
  reg [8*1024-1:0] pattern_file;
  reg [8*1024-1:0] trace_file;
  integer trace;
  integer cycle;

  // Only the clock, reset and scan ports are driven. The functional inputs
  // float, which shift mode must not notice.
  `DUT dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock, 10 ns as in the shift mode's constraints
  always #5 clk = ~clk;

  // rst_n stays low: no scan flop has an asynchronous reset, so shift ignores it.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $display("scan_flush_tb: +pattern= and +trace= are required");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");

    // Sample, then drive the next bit, at each falling edge
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      $fwrite(trace, "%b\n", scan_out);
      scan_in = pattern[cycle];
    end

    $fclose(trace);
    $display("scan_flush_tb: %0d cycles", CYCLES);
    $finish;
  end

endmodule
