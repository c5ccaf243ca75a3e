// Multicast (S,G) route table: four request pipes, eight shards, reorder buffers
module mfib (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        req0_valid,
    output logic        req0_ready,
    input  logic [87:0] req0_data,
    output logic        res0_valid,
    output logic [27:0] res0_data,

    input  logic        req1_valid,
    output logic        req1_ready,
    input  logic [87:0] req1_data,
    output logic        res1_valid,
    output logic [27:0] res1_data,

    input  logic        req2_valid,
    output logic        req2_ready,
    input  logic [87:0] req2_data,
    output logic        res2_valid,
    output logic [27:0] res2_data,

    input  logic        req3_valid,
    output logic        req3_ready,
    input  logic [87:0] req3_data,
    output logic        res3_valid,
    output logic [27:0] res3_data,

    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    logic                  port_rst_n;
    logic [3:0]            strip_rst_n;
    logic [3:0]            spine_rst_n;
    logic                  crossbar_rst_n;
    logic [7:0]            shard_rst_n;
    logic                  initialized;
    logic [3:0]            beat_valid;
    logic [3:0][87:0]      beat_data;
    logic                  push0;
    logic [135:0]          push0_entry;
    logic [3:0][47:0]      beat_shards;
    logic [47:0]           push0_shards;
    logic                  push0_no_op;
    logic [3:0][3:0]       write_select;
    logic [3:0][3:0]       read_select;
    logic [3:0]            pop;
    logic [3:0]            head_valid;
    logic [135:0]          head0_entry;
    logic [86:0]           head1_entry;
    logic [86:0]           head2_entry;
    logic [86:0]           head3_entry;
    logic [15:0]           seed;
    logic                  seed_issue;
    logic                  seed_issued;
    logic [3:0][2:0]       head_shard;
    logic [7:0][3:0]       lane_valid;
    logic [139:0]          lane0_data;
    logic [91:0]           lane1_data;
    logic [91:0]           lane2_data;
    logic [91:0]           lane3_data;
    logic [15:0]           lane_seed;
    logic [7:0]            result_valid;
    logic [7:0][1:0]       result_pipe;
    logic [7:0][4:0]       result_slot;
    logic [7:0][27:0]      result_data;
    logic [7:0]            init_done;
    logic [7:0]            store_rst_n;
    logic [7:0][3:0]       store_valid;
    logic [7:0][3:0][27:0] store_data;
    logic [3:0][7:0]       release_valid;
    logic [3:0][7:0][27:0] release_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]            shard_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    // The scan chains, shard chains included, are stitched in the layout, so scan_in
    // and the shard chain outputs stay open here.
    assign scan_out = '0;

    // Reset
    mfib_reset u_reset (
        .clk            (clk),
        .rst_n          (rst_n),
        .init_done      (init_done),
        .port_rst_n     (port_rst_n),
        .strip_rst_n    (strip_rst_n),
        .spine_rst_n    (spine_rst_n),
        .crossbar_rst_n (crossbar_rst_n),
        .store_rst_n    (store_rst_n),
        .shard_rst_n    (shard_rst_n),
        .initialized    (initialized)
    );

    // Request ports
    mfib_port #(
        .WIDTH (136)
    ) u_port0 (
        .clk          (clk),
        .port_rst_n   (port_rst_n),
        .strip_rst_n  (strip_rst_n[0]),
        .rst_n        (spine_rst_n[0]),
        .initialized  (initialized),
        .scan_en      (scan_en),
        .req_valid    (req0_valid),
        .req_ready    (req0_ready),
        .req_data     (req0_data),
        .beat_valid   (beat_valid[0]),
        .beat_data    (beat_data[0]),
        .beat_shards  (beat_shards[0]),
        .push         (push0),
        .push_entry   (push0_entry),
        .pop          (pop[0]),
        .head_valid   (head_valid[0]),
        .head_entry   (head0_entry),
        .write_select (write_select[0]),
        .read_select  (read_select[0])
    );

    mfib_port #(
        .WIDTH (87)
    ) u_port1 (
        .clk          (clk),
        .port_rst_n   (port_rst_n),
        .strip_rst_n  (strip_rst_n[1]),
        .rst_n        (spine_rst_n[1]),
        .initialized  (initialized),
        .scan_en      (scan_en),
        .req_valid    (req1_valid),
        .req_ready    (req1_ready),
        .req_data     (req1_data),
        .beat_valid   (beat_valid[1]),
        .beat_data    (beat_data[1]),
        .beat_shards  (beat_shards[1]),
        .push         (beat_valid[1]),
        .push_entry   (beat_data[1][86:0]),
        .pop          (pop[1]),
        .head_valid   (head_valid[1]),
        .head_entry   (head1_entry),
        .write_select (write_select[1]),
        .read_select  (read_select[1])
    );

    mfib_port #(
        .WIDTH (87)
    ) u_port2 (
        .clk          (clk),
        .port_rst_n   (port_rst_n),
        .strip_rst_n  (strip_rst_n[2]),
        .rst_n        (spine_rst_n[2]),
        .initialized  (initialized),
        .scan_en      (scan_en),
        .req_valid    (req2_valid),
        .req_ready    (req2_ready),
        .req_data     (req2_data),
        .beat_valid   (beat_valid[2]),
        .beat_data    (beat_data[2]),
        .beat_shards  (beat_shards[2]),
        .push         (beat_valid[2]),
        .push_entry   (beat_data[2][86:0]),
        .pop          (pop[2]),
        .head_valid   (head_valid[2]),
        .head_entry   (head2_entry),
        .write_select (write_select[2]),
        .read_select  (read_select[2])
    );

    mfib_port #(
        .WIDTH (87)
    ) u_port3 (
        .clk          (clk),
        .port_rst_n   (port_rst_n),
        .strip_rst_n  (strip_rst_n[3]),
        .rst_n        (spine_rst_n[3]),
        .initialized  (initialized),
        .scan_en      (scan_en),
        .req_valid    (req3_valid),
        .req_ready    (req3_ready),
        .req_data     (req3_data),
        .beat_valid   (beat_valid[3]),
        .beat_data    (beat_data[3]),
        .beat_shards  (beat_shards[3]),
        .push         (beat_valid[3]),
        .push_entry   (beat_data[3][86:0]),
        .pop          (pop[3]),
        .head_valid   (head_valid[3]),
        .head_entry   (head3_entry),
        .write_select (write_select[3]),
        .read_select  (read_select[3])
    );

    // Configuration beats and seed
    mfib_config u_config (
        .clk             (clk),
        .rst_n           (crossbar_rst_n),
        .beat_valid      (beat_valid[0]),
        .beat_data       (beat_data[0]),
        .beat_shards     (beat_shards[0]),
        .push            (push0),
        .push_entry      (push0_entry),
        .push_shards     (push0_shards),
        .push_no_op      (push0_no_op),
        .head_seed       (head0_entry[135]),
        .head_seed_value (head0_entry[15:0]),
        .pop             (pop[0]),
        .seed_issue      (seed_issue),
        .seed_issued     (seed_issued),
        .seed            (seed)
    );

    // Hash
    mfib_hash u_hash0 (
        .clk          (clk),
        .rst_n        (spine_rst_n[0]),
        .scan_en      (scan_en),
        .push         (push0),
        .write_select (write_select[0]),
        .push_shards  (push0_shards),
        .push_no_op   (push0_no_op),
        .read_select  (read_select[0]),
        .head_seed    (head0_entry[135]),
        .seed_value   (head0_entry[15:0]),
        .seed_issue   (seed_issue),
        .seed_issued  (seed_issued),
        .shard        (head_shard[0])
    );

    mfib_hash u_hash1 (
        .clk          (clk),
        .rst_n        (spine_rst_n[1]),
        .scan_en      (scan_en),
        .push         (beat_valid[1]),
        .write_select (write_select[1]),
        .push_shards  (beat_shards[1]),
        .push_no_op   (1'b0),
        .read_select  (read_select[1]),
        .head_seed    (head0_entry[135]),
        .seed_value   (head0_entry[15:0]),
        .seed_issue   (seed_issue),
        .seed_issued  (seed_issued),
        .shard        (head_shard[1])
    );

    mfib_hash u_hash2 (
        .clk          (clk),
        .rst_n        (spine_rst_n[2]),
        .scan_en      (scan_en),
        .push         (beat_valid[2]),
        .write_select (write_select[2]),
        .push_shards  (beat_shards[2]),
        .push_no_op   (1'b0),
        .read_select  (read_select[2]),
        .head_seed    (head0_entry[135]),
        .seed_value   (head0_entry[15:0]),
        .seed_issue   (seed_issue),
        .seed_issued  (seed_issued),
        .shard        (head_shard[2])
    );

    mfib_hash u_hash3 (
        .clk          (clk),
        .rst_n        (spine_rst_n[3]),
        .scan_en      (scan_en),
        .push         (beat_valid[3]),
        .write_select (write_select[3]),
        .push_shards  (beat_shards[3]),
        .push_no_op   (1'b0),
        .read_select  (read_select[3]),
        .head_seed    (head0_entry[135]),
        .seed_value   (head0_entry[15:0]),
        .seed_issue   (seed_issue),
        .seed_issued  (seed_issued),
        .shard        (head_shard[3])
    );

    // Credits, grant and issue
    mfib_request_xbar u_request_xbar (
        .clk         (clk),
        .rst_n       (crossbar_rst_n),
        .head_valid  (head_valid),
        .head0_entry (head0_entry[134:0]),
        .head1_entry (head1_entry),
        .head2_entry (head2_entry),
        .head3_entry (head3_entry),
        .head_shard  (head_shard),
        .seed        (seed),
        .pop         (pop),
        .lane_valid  (lane_valid),
        .lane0_data  (lane0_data),
        .lane1_data  (lane1_data),
        .lane2_data  (lane2_data),
        .lane3_data  (lane3_data),
        .lane_seed   (lane_seed)
    );

    // Shards
    mfib_shard u_shard0 (
        .clk          (clk),
        .rst_n        (shard_rst_n[0]),
        .lane_valid   (lane_valid[0]),
        .lane0_data   (lane0_data),
        .lane1_data   (lane1_data),
        .lane2_data   (lane2_data),
        .lane3_data   (lane3_data),
        .lane_seed    (lane_seed),
        .result_valid (result_valid[0]),
        .result_pipe  (result_pipe[0]),
        .result_slot  (result_slot[0]),
        .result_data  (result_data[0]),
        .init_done    (init_done[0]),
        .scan_en      (scan_en),
        .scan_in      (1'b0),
        .scan_out     (shard_scan_out[0])
    );

    mfib_shard u_shard1 (
        .clk          (clk),
        .rst_n        (shard_rst_n[1]),
        .lane_valid   (lane_valid[1]),
        .lane0_data   (lane0_data),
        .lane1_data   (lane1_data),
        .lane2_data   (lane2_data),
        .lane3_data   (lane3_data),
        .lane_seed    (lane_seed),
        .result_valid (result_valid[1]),
        .result_pipe  (result_pipe[1]),
        .result_slot  (result_slot[1]),
        .result_data  (result_data[1]),
        .init_done    (init_done[1]),
        .scan_en      (scan_en),
        .scan_in      (1'b0),
        .scan_out     (shard_scan_out[1])
    );

    mfib_shard u_shard2 (
        .clk          (clk),
        .rst_n        (shard_rst_n[2]),
        .lane_valid   (lane_valid[2]),
        .lane0_data   (lane0_data),
        .lane1_data   (lane1_data),
        .lane2_data   (lane2_data),
        .lane3_data   (lane3_data),
        .lane_seed    (lane_seed),
        .result_valid (result_valid[2]),
        .result_pipe  (result_pipe[2]),
        .result_slot  (result_slot[2]),
        .result_data  (result_data[2]),
        .init_done    (init_done[2]),
        .scan_en      (scan_en),
        .scan_in      (1'b0),
        .scan_out     (shard_scan_out[2])
    );

    mfib_shard u_shard3 (
        .clk          (clk),
        .rst_n        (shard_rst_n[3]),
        .lane_valid   (lane_valid[3]),
        .lane0_data   (lane0_data),
        .lane1_data   (lane1_data),
        .lane2_data   (lane2_data),
        .lane3_data   (lane3_data),
        .lane_seed    (lane_seed),
        .result_valid (result_valid[3]),
        .result_pipe  (result_pipe[3]),
        .result_slot  (result_slot[3]),
        .result_data  (result_data[3]),
        .init_done    (init_done[3]),
        .scan_en      (scan_en),
        .scan_in      (1'b0),
        .scan_out     (shard_scan_out[3])
    );

    mfib_shard u_shard4 (
        .clk          (clk),
        .rst_n        (shard_rst_n[4]),
        .lane_valid   (lane_valid[4]),
        .lane0_data   (lane0_data),
        .lane1_data   (lane1_data),
        .lane2_data   (lane2_data),
        .lane3_data   (lane3_data),
        .lane_seed    (lane_seed),
        .result_valid (result_valid[4]),
        .result_pipe  (result_pipe[4]),
        .result_slot  (result_slot[4]),
        .result_data  (result_data[4]),
        .init_done    (init_done[4]),
        .scan_en      (scan_en),
        .scan_in      (1'b0),
        .scan_out     (shard_scan_out[4])
    );

    mfib_shard u_shard5 (
        .clk          (clk),
        .rst_n        (shard_rst_n[5]),
        .lane_valid   (lane_valid[5]),
        .lane0_data   (lane0_data),
        .lane1_data   (lane1_data),
        .lane2_data   (lane2_data),
        .lane3_data   (lane3_data),
        .lane_seed    (lane_seed),
        .result_valid (result_valid[5]),
        .result_pipe  (result_pipe[5]),
        .result_slot  (result_slot[5]),
        .result_data  (result_data[5]),
        .init_done    (init_done[5]),
        .scan_en      (scan_en),
        .scan_in      (1'b0),
        .scan_out     (shard_scan_out[5])
    );

    mfib_shard u_shard6 (
        .clk          (clk),
        .rst_n        (shard_rst_n[6]),
        .lane_valid   (lane_valid[6]),
        .lane0_data   (lane0_data),
        .lane1_data   (lane1_data),
        .lane2_data   (lane2_data),
        .lane3_data   (lane3_data),
        .lane_seed    (lane_seed),
        .result_valid (result_valid[6]),
        .result_pipe  (result_pipe[6]),
        .result_slot  (result_slot[6]),
        .result_data  (result_data[6]),
        .init_done    (init_done[6]),
        .scan_en      (scan_en),
        .scan_in      (1'b0),
        .scan_out     (shard_scan_out[6])
    );

    mfib_shard u_shard7 (
        .clk          (clk),
        .rst_n        (shard_rst_n[7]),
        .lane_valid   (lane_valid[7]),
        .lane0_data   (lane0_data),
        .lane1_data   (lane1_data),
        .lane2_data   (lane2_data),
        .lane3_data   (lane3_data),
        .lane_seed    (lane_seed),
        .result_valid (result_valid[7]),
        .result_pipe  (result_pipe[7]),
        .result_slot  (result_slot[7]),
        .result_data  (result_data[7]),
        .init_done    (init_done[7]),
        .scan_en      (scan_en),
        .scan_in      (1'b0),
        .scan_out     (shard_scan_out[7])
    );

    // Result stores, one beside each shard's result pins
    mfib_result_store u_store0 (
        .clk           (clk),
        .rst_n         (store_rst_n[0]),
        .scan_en       (scan_en),
        .result_valid  (result_valid[0]),
        .result_pipe   (result_pipe[0]),
        .result_slot   (result_slot[0]),
        .result_data   (result_data[0]),
        .release_valid (store_valid[0]),
        .release_data  (store_data[0])
    );

    mfib_result_store u_store1 (
        .clk           (clk),
        .rst_n         (store_rst_n[1]),
        .scan_en       (scan_en),
        .result_valid  (result_valid[1]),
        .result_pipe   (result_pipe[1]),
        .result_slot   (result_slot[1]),
        .result_data   (result_data[1]),
        .release_valid (store_valid[1]),
        .release_data  (store_data[1])
    );

    mfib_result_store u_store2 (
        .clk           (clk),
        .rst_n         (store_rst_n[2]),
        .scan_en       (scan_en),
        .result_valid  (result_valid[2]),
        .result_pipe   (result_pipe[2]),
        .result_slot   (result_slot[2]),
        .result_data   (result_data[2]),
        .release_valid (store_valid[2]),
        .release_data  (store_data[2])
    );

    mfib_result_store u_store3 (
        .clk           (clk),
        .rst_n         (store_rst_n[3]),
        .scan_en       (scan_en),
        .result_valid  (result_valid[3]),
        .result_pipe   (result_pipe[3]),
        .result_slot   (result_slot[3]),
        .result_data   (result_data[3]),
        .release_valid (store_valid[3]),
        .release_data  (store_data[3])
    );

    mfib_result_store u_store4 (
        .clk           (clk),
        .rst_n         (store_rst_n[4]),
        .scan_en       (scan_en),
        .result_valid  (result_valid[4]),
        .result_pipe   (result_pipe[4]),
        .result_slot   (result_slot[4]),
        .result_data   (result_data[4]),
        .release_valid (store_valid[4]),
        .release_data  (store_data[4])
    );

    mfib_result_store u_store5 (
        .clk           (clk),
        .rst_n         (store_rst_n[5]),
        .scan_en       (scan_en),
        .result_valid  (result_valid[5]),
        .result_pipe   (result_pipe[5]),
        .result_slot   (result_slot[5]),
        .result_data   (result_data[5]),
        .release_valid (store_valid[5]),
        .release_data  (store_data[5])
    );

    mfib_result_store u_store6 (
        .clk           (clk),
        .rst_n         (store_rst_n[6]),
        .scan_en       (scan_en),
        .result_valid  (result_valid[6]),
        .result_pipe   (result_pipe[6]),
        .result_slot   (result_slot[6]),
        .result_data   (result_data[6]),
        .release_valid (store_valid[6]),
        .release_data  (store_data[6])
    );

    mfib_result_store u_store7 (
        .clk           (clk),
        .rst_n         (store_rst_n[7]),
        .scan_en       (scan_en),
        .result_valid  (result_valid[7]),
        .result_pipe   (result_pipe[7]),
        .result_slot   (result_slot[7]),
        .result_data   (result_data[7]),
        .release_valid (store_valid[7]),
        .release_data  (store_data[7])
    );

    // Release of each pipe from the eight stores
    for (genvar p = 0; p < 4; p++) begin : g_release
        for (genvar s = 0; s < 8; s++) begin : g_store
            assign release_valid[p][s] = store_valid[s][p];
            assign release_data[p][s] = store_data[s][p];
        end
    end

    mfib_rob u_rob0 (
        .clk         (clk),
        .strip_rst_n (strip_rst_n[0]),
        .rst_n       (spine_rst_n[0]),
        .store_valid (release_valid[0]),
        .store_data  (release_data[0]),
        .res_valid   (res0_valid),
        .res_data    (res0_data)
    );

    mfib_rob u_rob1 (
        .clk         (clk),
        .strip_rst_n (strip_rst_n[1]),
        .rst_n       (spine_rst_n[1]),
        .store_valid (release_valid[1]),
        .store_data  (release_data[1]),
        .res_valid   (res1_valid),
        .res_data    (res1_data)
    );

    mfib_rob u_rob2 (
        .clk         (clk),
        .strip_rst_n (strip_rst_n[2]),
        .rst_n       (spine_rst_n[2]),
        .store_valid (release_valid[2]),
        .store_data  (release_data[2]),
        .res_valid   (res2_valid),
        .res_data    (res2_data)
    );

    mfib_rob u_rob3 (
        .clk         (clk),
        .strip_rst_n (strip_rst_n[3]),
        .rst_n       (spine_rst_n[3]),
        .store_valid (release_valid[3]),
        .store_data  (release_data[3]),
        .res_valid   (res3_valid),
        .res_data    (res3_data)
    );

endmodule
