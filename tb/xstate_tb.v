// Power-up, minimum reset, reset walk, then a few lookups on every pipe,
// with rst_n and the control outputs written to a trace once a cycle
`timescale 1ns/1ps

module xstate_tb;

  parameter PRE_CYCLES = 4;
  parameter RESET_CYCLES = 8;
  parameter CYCLES = 600;
  parameter LOOKUPS = 4;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg [3:0] req_valid = 4'b0;
  reg [87:0] req_data [0:3];
  wire [3:0] req_ready;
  wire [3:0] res_valid;
  wire [27:0] res_data [0:3];
  wire [7:0] scan_out;

  reg [8*1024-1:0] trace_file;
  integer trace;
  integer cycle;
  integer pipe;
  integer seed;
  integer sent [0:3];
  reg started;
  reg [3:0] taking = 4'b0;

  mfib dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req0_valid (req_valid[0]),
    .req0_ready (req_ready[0]),
    .req0_data  (req_data[0]),
    .req1_valid (req_valid[1]),
    .req1_ready (req_ready[1]),
    .req1_data  (req_data[1]),
    .req2_valid (req_valid[2]),
    .req2_ready (req_ready[2]),
    .req2_data  (req_data[2]),
    .req3_valid (req_valid[3]),
    .req3_ready (req_ready[3]),
    .req3_data  (req_data[3]),
    .res0_valid (res_valid[0]),
    .res0_data  (res_data[0]),
    .res1_valid (res_valid[1]),
    .res1_data  (res_data[1]),
    .res2_valid (res_valid[2]),
    .res2_data  (res_data[2]),
    .res3_valid (res_valid[3]),
    .res3_data  (res_data[3]),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  always #5 clk = ~clk;

  // Lookup beat of a random key, with the pipe as ingress interface
  function [87:0] lookup;
    input integer ingress;
    begin
      lookup = {$random(seed), $random(seed), $random(seed)};
      lookup[87:76] = ingress;
    end
  endfunction

  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $display("xstate_tb: +trace= is required");
      $finish;
    end
    trace = $fopen(trace_file, "w");
    seed = 7;
    started = 1'b0;
    for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
      req_data[pipe] = 88'b0;
      sent[pipe] = 0;
    end

    // Row k follows rising edge k: rst_n as that edge sampled it, the outputs
    // it set and the valid bits it sampled. Inputs change after the row.
    for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      $fwrite(trace, "%0d %b %b %b %b\n", cycle, rst_n, req_ready, res_valid, req_valid);

      if (cycle == PRE_CYCLES)
        rst_n = 1'b0;
      if (cycle == PRE_CYCLES + RESET_CYCLES)
        rst_n = 1'b1;

      // A beat stays on its port until an edge that sees ready high takes it.
      if (req_ready === 4'hf)
        started = 1'b1;
      for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
        if (taking[pipe]) begin
          sent[pipe] = sent[pipe] + 1;
          req_valid[pipe] = 1'b0;
        end
        if (started && sent[pipe] < LOOKUPS && !req_valid[pipe]) begin
          req_valid[pipe] = $random(seed) & 1;
          req_data[pipe] = lookup(pipe);
        end
        taking[pipe] = req_valid[pipe] && req_ready[pipe] === 1'b1;
      end
    end

    $fclose(trace);
    $display("xstate_tb: %0d cycles", CYCLES);
    $finish;
  end

endmodule
