// Reorder buffer of one pipe
//
// A request issued in cycle t owns slot t mod 20, and its result is written there by
// the result crossbar between t + 7 and t + 14. In cycle u the release side reads and
// clears slot (u - 18) mod 20, so every result leaves the output register on the port
// exactly 20 cycles after its issue.
module mfib_rob (
    input  logic             clk,
    input  logic             strip_rst_n,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [7:0][19:0] write_select,
    input  logic [7:0][27:0] write_data,

    output logic             res_valid,
    output logic [27:0]      res_data
);

    logic [19:0]       slot_write;
    logic [19:0]       slot_valid;
    logic [19:0][27:0] slot_data;
    logic [19:0]       release_select;
    logic [19:0]       release_hit;
    logic              release_valid;
    logic [27:0]       release_data;
    logic [27:0]       release_input;

    // Slot writes, at most one shard per slot
    for (genvar k = 0; k < 20; k++) begin : g_slot
        logic [7:0]  writers;
        logic [27:0] written;
        logic        gated_clk;
        logic [27:0] stored;

        for (genvar s = 0; s < 8; s++) begin : g_shard
            assign writers[s] = write_select[s][k];
        end

        assign slot_write[k] = |writers;

        always_comb begin
            written = '0;
            for (int s = 0; s < 8; s++) begin
                written |= writers[s] ? write_data[s] : '0;
            end
        end

        mfib_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (slot_write[k]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored <= written;
        end

        assign slot_data[k] = stored;
    end

    // Release pointer, one-hot. It starts at slot 2 because the issue slot counter
    // starts at 0 on the same edge, and (u - 18) mod 20 = (u + 2) mod 20.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_select <= 20'd1 << 2;
        end else begin
            release_select <= {release_select[18:0], release_select[19]};
        end
    end

    // Slot valid bits, cleared as the slot is released
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= '0;
        end else begin
            slot_valid <= slot_write | (slot_valid & ~release_select);
        end
    end

    // Release register. Its data is zero when nothing is released, which keeps
    // res_data zero while res_valid is low.
    assign release_hit = slot_valid & release_select;

    always_comb begin
        release_input = '0;
        for (int k = 0; k < 20; k++) begin
            release_input |= release_hit[k] ? slot_data[k] : '0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
        end else begin
            release_valid <= |release_hit;
        end
    end

    always_ff @(posedge clk) begin
        release_data <= release_input;
    end

    // Output register
    always_ff @(posedge clk) begin
        if (!strip_rst_n) begin
            res_valid <= 1'b0;
            res_data <= '0;
        end else begin
            res_valid <= release_valid;
            res_data <= release_data;
        end
    end

    // The checks start at the first reset, because the state before it is
    // unknown. The flag feeds only the assertion, so synthesis removes it.
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
        if (rst_n && reset_seen) begin
            for (int k = 0; k < 20; k++) begin
                assert (!(slot_write[k] && slot_valid[k]))
                    else $error("reorder slot %0d written while valid", k);
            end
        end
    end

endmodule
