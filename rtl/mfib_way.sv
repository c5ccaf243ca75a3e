// One way of a shard: its SRAM, correction, corrected register and key compare.
// The lookup key is applied in the read cycle, so the corrected register holds the
// difference between the stored key and the lookup key and the compare in the next
// cycle is a single zero test.
module mfib_way (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         chip_enable,
    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [110:0] write_data,
    input  logic         capture,
    input  logic [75:0]  lookup_key,
    output logic         match,
    output logic [10:0]  expected_interface,
    output logic [13:0]  group,
    output logic         rpf_enable,
    output logic         double_error
);

    // SRAM
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    mfib_sram u_sram (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   ({17'd0, write_data}),
        .read_data    (read_data)
    );

    // Correction
    logic [102:0] data;
    logic [102:0] error;
    logic         detected;
    logic [75:0]  key_difference;
    logic [26:0]  payload;

    mfib_secded_decode u_decode (
        .codeword     (read_data[110:0]),
        .data         (data),
        .error        (error),
        .double_error (detected)
    );

    assign key_difference = (data[75:0] ^ lookup_key) ^ error[75:0];
    assign payload = data[102:76] ^ error[102:76];

    // Corrected register
    logic         entry_clk;
    logic [75:0]  stored_difference;
    logic         entry_valid;

    mfib_clock_gate u_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        stored_difference <= key_difference;
        expected_interface <= payload[10:0];
        group <= payload[24:11];
        entry_valid <= payload[25];
        rpf_enable <= payload[26];
        double_error <= detected;
    end

    // Key compare
    assign match = entry_valid && !double_error && (stored_difference == 76'd0);

endmodule
