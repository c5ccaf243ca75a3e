// Self-checking top-level testbench of mfib, driven by the vector files in tests/cases
`timescale 1ns/1ps

module mfib_tb;

  localparam int PIPES = 4;
  localparam int SHARDS = 8;
  localparam int QUEUE_DEPTH = 8;
  localparam int RESULT_LATENCY = 20;
  localparam int ROW_BITS = 504;
  localparam int MAX_ROWS = 16384;
  localparam int MAX_MISMATCHES = 20;
  localparam int WATCHDOG_CYCLES = 40000;

  // row fields
  localparam int DATA_LSB = 0;
  localparam int RESULT_LSB = 352;
  localparam int RESULT_MASK_LSB = 464;
  localparam int RESULT_VALID_LSB = 468;
  localparam int READY_MASK_LSB = 472;
  localparam int READY_LSB = 476;
  localparam int VALID_LSB = 480;
  localparam int RESET_BIT = 484;
  localparam int MEASURE_BIT = 485;
  localparam int REPEAT_LSB = 488;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [PIPES-1:0] req_valid = '0;
  logic [87:0] req_data [PIPES];
  logic [PIPES-1:0] req_ready;
  logic [PIPES-1:0] res_valid;
  logic [27:0] res_data [PIPES];
  logic [7:0] scan_out;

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

  logic [ROW_BITS-1:0] rows [MAX_ROWS];
  logic [ROW_BITS-1:0] row;
  string test_name = "";
  string path = "";
  real period_ns = 0.9;
  real half_ns = 0.45;
  int mismatches = 0;
  int violations = 0;
  int cycle = 0;
  int row_index = 0;
  int window_cycles = 0;
  int window_results = 0;
  int accepted [PIPES];
  int results [PIPES];

  // shard queue trace
  typedef enum logic [1:0] {LOOKUP = 2'd0, WRITE = 2'd1, SEED = 2'd2, RESERVED = 2'd3} request_kind_t;
  typedef struct packed {
    request_kind_t kind;
    logic [75:0] key;
  } request_t;
  request_t pending [PIPES][$];
  logic [75:0] staged_key;
  logic [15:0] seed;
  int occupancy [SHARDS];
  int peak_occupancy;
  int peak_shard;
  int traced;
  int dropped;
  bit tracing;
  bit in_reset;
  int reset_cycle;

  function automatic void mismatch(string port, logic [87:0] expected, logic [87:0] got);
    mismatches++;
    if (mismatches <= MAX_MISMATCHES) begin
      $display("cycle %0d: %s expected %0h got %0h", cycle, port, expected, got);
    end
  endfunction

  function automatic void violation(string message);
    violations++;
    if (violations <= MAX_MISMATCHES) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic bit is_stage(int pipe, logic [87:0] beat);
    return pipe == 0 && beat[87] && beat[86:85] == 2'd0;
  endfunction

  task automatic check_outputs();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (row[READY_MASK_LSB + pipe] && req_ready[pipe] !== row[READY_LSB + pipe]) begin
        mismatch($sformatf("req%0d_ready", pipe), 88'(row[READY_LSB + pipe]), 88'(req_ready[pipe]));
      end
      if (row[RESULT_MASK_LSB + pipe]) begin
        if (res_valid[pipe] !== row[RESULT_VALID_LSB + pipe]) begin
          mismatch($sformatf("res%0d_valid", pipe), 88'(row[RESULT_VALID_LSB + pipe]), 88'(res_valid[pipe]));
        end
        if (res_data[pipe] !== row[RESULT_LSB + 28 * pipe +: 28]) begin
          mismatch($sformatf("res%0d_data", pipe), 88'(row[RESULT_LSB + 28 * pipe +: 28]), 88'(res_data[pipe]));
        end
        if (res_valid[pipe] === 1'b1) begin
          results[pipe]++;
        end
      end
    end
  endtask

  task automatic drive_inputs();
    rst_n = row[RESET_BIT];
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      req_valid[pipe] = row[VALID_LSB + pipe];
      req_data[pipe] = row[DATA_LSB + 88 * pipe +: 88];
      if (req_valid[pipe] && req_ready[pipe] === 1'b1 && !is_stage(pipe, req_data[pipe])) begin
        accepted[pipe]++;
      end
    end
    if (row[MEASURE_BIT]) begin
      window_cycles++;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        window_results += int'(res_valid[pipe] === 1'b1);
      end
    end
  endtask

  function automatic logic [2:0] shard_of(logic [75:0] key, logic [15:0] hash_seed);
    logic [75:0] rotated;
    logic [15:0] crc;
    logic feedback;
    for (int i = 0; i < 76; i++) begin
      rotated[i] = key[(i - int'(hash_seed[3:0]) + 76) % 76];
    end
    crc = hash_seed;
    for (int i = 75; i >= 0; i--) begin
      feedback = crc[15] ^ rotated[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc ^= 16'h1021;
      end
    end
    return crc[2:0];
  endfunction

  task automatic clear_trace();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      dropped += pending[pipe].size();
      pending[pipe].delete();
    end
    for (int shard = 0; shard < SHARDS; shard++) begin
      occupancy[shard] = 0;
    end
    staged_key = '0;
    seed = '0;
  endtask

  // Results due up to E4 of a reset still appear, and every request issued
  // later than 17 cycles before E1 is dropped without one. So the trace takes
  // results until E4, which fixes each queue's occupancy exactly up to 15
  // cycles before E1, and then starts over empty.
  task automatic trace_results();
    int grants [SHARDS];
    logic [15:0] next_seed;
    if (in_reset && cycle == reset_cycle + 4) begin
      clear_trace();
      tracing = 1'b1;
    end
    if (!tracing) begin
      return;
    end

    // grants of cycle - 20
    for (int shard = 0; shard < SHARDS; shard++) begin
      grants[shard] = 0;
    end
    next_seed = seed;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      request_t request;
      logic [2:0] shard;
      if (res_valid[pipe] !== 1'b1) begin
        continue;
      end
      if (pending[pipe].size() == 0) begin
        violation($sformatf("res%0d_valid with no request in flight on pipe %0d", pipe, pipe));
        continue;
      end
      request = pending[pipe].pop_front();
      traced++;
      shard = 3'd0;
      if (request.kind == LOOKUP || request.kind == WRITE) begin
        shard = shard_of(request.key, seed);
      end else if (request.kind == SEED) begin
        next_seed = request.key[15:0];
      end
      if ($isunknown(shard)) begin
        violation($sformatf("pipe %0d request issued in cycle %0d has an unknown shard",
                            pipe, cycle - RESULT_LATENCY));
        continue;
      end
      grants[shard]++;
    end
    seed = next_seed;

    // occupancy of cycle - 18
    for (int shard = 0; shard < SHARDS; shard++) begin
      int next_occupancy;
      next_occupancy = (occupancy[shard] > 0 ? occupancy[shard] - 1 : 0) + grants[shard];
      if (next_occupancy > QUEUE_DEPTH && occupancy[shard] <= QUEUE_DEPTH) begin
        violation($sformatf("shard %0d queue holds %0d entries in cycle %0d, more than %0d",
                            shard, next_occupancy, cycle - RESULT_LATENCY + 2, QUEUE_DEPTH));
      end
      if (next_occupancy > peak_occupancy) begin
        peak_occupancy = next_occupancy;
        peak_shard = shard;
      end
      occupancy[shard] = next_occupancy;
    end
  endtask

  task automatic trace_beats();
    if (!rst_n && !in_reset) begin
      reset_cycle = cycle;
    end
    in_reset = !rst_n;

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      logic [87:0] beat;
      beat = req_data[pipe];
      if (!(req_valid[pipe] && req_ready[pipe] === 1'b1)) begin
        continue;
      end
      if (pipe != 0) begin
        pending[pipe].push_back('{LOOKUP, beat[75:0]});
      end else if ($isunknown(beat[87]) || (beat[87] && $isunknown(beat[86:85]))) begin
        violation($sformatf("req0_data %0h accepted with an unknown beat kind", beat));
      end else if (!beat[87]) begin
        pending[pipe].push_back('{LOOKUP, beat[75:0]});
      end else begin
        case (beat[86:85])
          2'd0: staged_key = beat[75:0];
          2'd1: pending[pipe].push_back('{WRITE, staged_key});
          2'd2: pending[pipe].push_back('{SEED, beat[75:0]});
          default: pending[pipe].push_back('{RESERVED, beat[75:0]});
        endcase
      end
    end
  endtask

  task automatic check_occupancy();
    if (!tracing) begin
      violation("shard queues not traced: the run has no reset");
      return;
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (pending[pipe].size() > 0) begin
        violation($sformatf("pipe %0d ends with %0d requests and no result", pipe, pending[pipe].size()));
      end
    end
    $display("shard queues: peak %0d entries in shard %0d, %0d requests traced, %0d dropped by reset",
             peak_occupancy, peak_shard, traced, dropped);
    if (test_name == "hot_shard") begin
      if (traced == 0) begin
        violation("hot_shard: no result traced, queue fill not checked");
      end else if (peak_occupancy != QUEUE_DEPTH) begin
        violation($sformatf("hot_shard: shard queues peak at %0d entries, not %0d",
                            peak_occupancy, QUEUE_DEPTH));
      end
    end
  endtask

  task automatic check_counts();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      int expected_accepted;
      int expected_results;
      expected_accepted = int'(row[DATA_LSB + 88 * pipe + 16 +: 16]);
      expected_results = int'(row[DATA_LSB + 88 * pipe +: 16]);
      $display("pipe %0d: %0d beats accepted, %0d results, %0d dropped by reset",
               pipe, accepted[pipe], results[pipe], accepted[pipe] - results[pipe]);
      if (accepted[pipe] != expected_accepted) begin
        mismatch($sformatf("pipe %0d accepted beats", pipe), 88'(expected_accepted), 88'(accepted[pipe]));
      end
      if (results[pipe] != expected_results) begin
        mismatch($sformatf("pipe %0d results", pipe), 88'(expected_results), 88'(results[pipe]));
      end
    end
  endtask

  task automatic report_figure();
    real figure;
    if (window_cycles == 0) begin
      return;
    end
    figure = real'(window_results) / real'(window_cycles);
    if (test_name == "workload") begin
      $display("FIGURE uniform_lookups_per_cycle %0.4f", figure);
    end else if (test_name == "hot_shard") begin
      $display("FIGURE hot_shard_lookups_per_cycle %0.4f", figure);
    end
  endtask

  task automatic finish(string reason);
    if (reason != "") begin
      $display("%s", reason);
    end
    if (mismatches > MAX_MISMATCHES) begin
      $display("%0d mismatches, the first %0d shown", mismatches, MAX_MISMATCHES);
    end
    if (mismatches > 0 || violations > 0 || reason != "") begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    real limit_ns;
    if (!$value$plusargs("period_ns=%f", limit_ns)) begin
      limit_ns = 0.9;
    end
    #(limit_ns * WATCHDOG_CYCLES);
    finish($sformatf("watchdog: no end after %0d cycles", WATCHDOG_CYCLES));
  end

  // One vector file, from its reset to its end row
  task automatic run_file(string name, output string failure);
    int file;
    int repeats;
    failure = "";
    test_name = name;
    row_index = 0;
    window_cycles = 0;
    window_results = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      accepted[pipe] = 0;
      results[pipe] = 0;
    end
    clear_trace();
    peak_occupancy = 0;
    peak_shard = 0;
    traced = 0;
    dropped = 0;
    tracing = 1'b0;
    in_reset = 1'b0;
    for (int index = 0; index < MAX_ROWS; index++) begin
      rows[index] = '0;
    end
    path = {"tests/cases/", test_name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      failure = $sformatf("cannot open %s", path);
      return;
    end
    $fclose(file);
    $readmemh(path, rows);
    $display("run %s from %s, clock period %0.3f ns", test_name, path, period_ns);

    forever begin
      row = rows[row_index];
      repeats = int'(row[REPEAT_LSB +: 16]);
      if (repeats == 0) begin
        break;
      end
      for (int step = 0; step < repeats; step++) begin
        check_outputs();
        trace_results();
        drive_inputs();
        trace_beats();
        #(half_ns) clk = 1'b1;
        #(half_ns) clk = 1'b0;
        cycle++;
      end
      row_index++;
      if (row_index == MAX_ROWS) begin
        failure = $sformatf("%s has no end row", path);
        return;
      end
    end

    if (row_index == 0) begin
      failure = $sformatf("%s holds no rows", path);
      return;
    end
    check_counts();
    check_occupancy();
    $display("%0d cycles checked", cycle);
    report_figure();
  endtask

  // +test takes one file name or several joined by commas. Each file starts
  // with its own reset, so the files run back to back in one simulation.
  task automatic run_rows(output string failure);
    string names;
    int first;
    failure = "";
    if (!$value$plusargs("test=%s", names)) begin
      failure = "no +test=NAME given";
      return;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("no +period_ns given, using %0.3f ns", period_ns);
    end
    half_ns = period_ns / 2.0;

    first = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ",") begin
        run_file(names.substr(first, index - 1), failure);
        if (failure != "") begin
          return;
        end
        first = index + 1;
      end
    end
  endtask

  // stimulus and checks
  initial begin
    string failure;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      req_data[pipe] = '0;
    end
    run_rows(failure);
    finish(failure);
  end

endmodule
