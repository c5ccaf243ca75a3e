// Shard partition of the route table. Issued requests arrive on four lanes and
// enter an eight-entry queue, which dequeues one request in every cycle that it is
// not empty. A dequeued request reads or writes its bucket in the way SRAMs, the
// ways correct and compare what they read, and the select stage loads the result
// register, so every request returns one result on a fixed schedule.
module mfib_shard #(
    parameter int WAYS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [3:0]   lane_valid,
    input  logic [139:0] lane0_data,
    input  logic [91:0]  lane1_data,
    input  logic [91:0]  lane2_data,
    input  logic [91:0]  lane3_data,
    input  logic [15:0]  lane_seed,
    output logic         result_valid,
    output logic [1:0]   result_pipe,
    output logic [4:0]   result_slot,
    output logic [27:0]  result_data,
    output logic         init_done,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         scan_out
);

    // The chains are stitched in the layout
    assign scan_out = 1'b0;

    // Reset register
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // We encode a write on its way into the queue, which leaves only the bit flips for
    // the access cycle
    logic [7:0] lane0_check;

    mfib_secded_encode u_encode (
        .data  ({lane0_data[123:108], lane0_data[107:97], lane0_data[75:0]}),
        .check (lane0_check)
    );

    // Queue
    logic         head_valid;
    logic [75:0]  head_key;
    logic [10:0]  head_interface;
    logic [15:0]  head_seed;
    logic [4:0]   head_slot;
    logic [1:0]   head_pipe;
    logic [1:0]   head_kind;
    logic [2:0]   head_way;
    logic [13:0]  head_group;
    logic         head_entry_valid;
    logic         head_rpf_enable;
    logic [6:0]   head_flip_a_position;
    logic         head_flip_a_enable;
    logic [6:0]   head_flip_b_position;
    logic         head_flip_b_enable;
    logic [7:0]   head_check;

    mfib_shard_queue u_queue (
        .clk                  (clk),
        .reset_n              (reset_n),
        .scan_en              (scan_en),
        .lane_valid           (lane_valid),
        .lane0_data           (lane0_data),
        .lane0_check          (lane0_check),
        .lane1_data           (lane1_data),
        .lane2_data           (lane2_data),
        .lane3_data           (lane3_data),
        .lane_seed            (lane_seed),
        .head_valid           (head_valid),
        .head_key             (head_key),
        .head_interface       (head_interface),
        .head_seed            (head_seed),
        .head_slot            (head_slot),
        .head_pipe            (head_pipe),
        .head_kind            (head_kind),
        .head_way             (head_way),
        .head_group           (head_group),
        .head_entry_valid     (head_entry_valid),
        .head_rpf_enable      (head_rpf_enable),
        .head_flip_a_position (head_flip_a_position),
        .head_flip_a_enable   (head_flip_a_enable),
        .head_flip_b_position (head_flip_b_position),
        .head_flip_b_enable   (head_flip_b_enable),
        .head_check           (head_check)
    );

    // Access
    logic [WAYS-1:0] sram_chip_enable;
    logic [WAYS-1:0] sram_write_enable;
    logic [7:0]      sram_address;
    logic [110:0]    sram_write_data;
    logic            capture;
    logic [75:0]     lookup_key;
    logic            request_valid;
    logic            request_lookup;
    logic [10:0]     request_ingress;
    logic [1:0]      request_pipe;
    logic [4:0]      request_slot;

    mfib_shard_access #(
        .WAYS (WAYS)
    ) u_access (
        .clk                  (clk),
        .reset_n              (reset_n),
        .scan_en              (scan_en),
        .head_valid           (head_valid),
        .head_key             (head_key),
        .head_interface       (head_interface),
        .head_seed            (head_seed),
        .head_slot            (head_slot),
        .head_pipe            (head_pipe),
        .head_kind            (head_kind),
        .head_way             (head_way),
        .head_group           (head_group),
        .head_entry_valid     (head_entry_valid),
        .head_rpf_enable      (head_rpf_enable),
        .head_flip_a_position (head_flip_a_position),
        .head_flip_a_enable   (head_flip_a_enable),
        .head_flip_b_position (head_flip_b_position),
        .head_flip_b_enable   (head_flip_b_enable),
        .head_check           (head_check),
        .sram_chip_enable     (sram_chip_enable),
        .sram_write_enable    (sram_write_enable),
        .sram_address         (sram_address),
        .sram_write_data      (sram_write_data),
        .capture              (capture),
        .lookup_key           (lookup_key),
        .request_valid        (request_valid),
        .request_lookup       (request_lookup),
        .request_ingress      (request_ingress),
        .request_pipe         (request_pipe),
        .request_slot         (request_slot),
        .init_done            (init_done)
    );

    // Ways
    logic [WAYS-1:0]       match;
    logic [WAYS-1:0][10:0] expected_interface;
    logic [WAYS-1:0][13:0] group;
    logic [WAYS-1:0]       rpf_enable;
    logic [WAYS-1:0]       double_error;

    for (genvar way = 0; way < WAYS; way++) begin : g_way
        mfib_way u_way (
            .clk                (clk),
            .scan_en            (scan_en),
            .chip_enable        (sram_chip_enable[way]),
            .write_enable       (sram_write_enable[way]),
            .address            (sram_address),
            .write_data         (sram_write_data),
            .capture            (capture),
            .lookup_key         (lookup_key),
            .match              (match[way]),
            .expected_interface (expected_interface[way]),
            .group              (group[way]),
            .rpf_enable         (rpf_enable[way]),
            .double_error       (double_error[way])
        );
    end

    // Select and result register
    mfib_select #(
        .WAYS (WAYS)
    ) u_select (
        .clk                (clk),
        .reset_n            (reset_n),
        .request_valid      (request_valid),
        .request_lookup     (request_lookup),
        .request_ingress    (request_ingress),
        .request_pipe       (request_pipe),
        .request_slot       (request_slot),
        .match              (match),
        .expected_interface (expected_interface),
        .group              (group),
        .rpf_enable         (rpf_enable),
        .double_error       (double_error),
        .result_valid       (result_valid),
        .result_pipe        (result_pipe),
        .result_slot        (result_slot),
        .result_data        (result_data)
    );

endmodule
