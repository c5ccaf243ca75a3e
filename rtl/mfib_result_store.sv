// Result store of one shard, beside the shard's result pins
//
// Every result of the shard waits here, tagged with its pipe and issue slot, until
// its release. Entries are written in turn, one per cycle, so an entry comes round
// again 13 cycles after it was written, while a result is written in t + 7 at the
// earliest and released in t + 18. In cycle u every pipe releases the result issued
// in slot (u + 2) mod 20, which the store finds by its tags a cycle ahead, and the
// reorder buffers OR the eight stores.
module mfib_result_store #(
    parameter int ENTRIES = 13
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic                 result_valid,
    input  logic [1:0]           result_pipe,
    input  logic [4:0]           result_slot,
    input  logic [27:0]          result_data,

    output logic [3:0]           release_valid,
    output logic [3:0][27:0]     release_data
);

    logic [1:0]                   pipe;
    logic [4:0]                   slot;
    logic [27:0]                  data;
    logic [ENTRIES-1:0]           write_pointer;
    logic [ENTRIES-1:0]           write_select;
    logic [ENTRIES-1:0]           entry_valid;
    logic [ENTRIES-1:0][1:0]      entry_pipe;
    logic [ENTRIES-1:0][4:0]      entry_slot;
    logic [ENTRIES-1:0][27:0]     entry_data;
    logic [ENTRIES-1:0]           released;
    logic [3:0][ENTRIES-1:0]      release_next;
    logic [3:0][ENTRIES-1:0]      release_now;
    logic [4:0]                   release_slot;

    // Result register at the shard's pins. Its valid bit is the registered write
    // select below.
    always_ff @(posedge clk) begin
        pipe <= result_pipe;
        slot <= result_slot;
        data <= result_data;
    end

    // Write pointer, one step a cycle. The write selects are registered, so each
    // entry's clock gate is enabled straight from a flop.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= ENTRIES'(1);
            write_select <= '0;
        end else begin
            write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
            write_select <= result_valid ? write_pointer : '0;
        end
    end

    // Entries
    for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
        logic gated_clk;

        mfib_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (write_select[k]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            entry_pipe[k] <= pipe;
            entry_slot[k] <= slot;
            entry_data[k] <= data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= write_select | (entry_valid & ~released);
        end
    end

    // Release slot of the next cycle, (u + 3) mod 20 in cycle u. The issue slot
    // counter leaves reset at 0 on the same edge.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_slot <= 5'd3;
        end else if (release_slot == 5'd19) begin
            release_slot <= '0;
        end else begin
            release_slot <= release_slot + 5'd1;
        end
    end

    // Release flags, found a cycle ahead
    for (genvar p = 0; p < 4; p++) begin : g_pipe
        for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
            assign release_next[p][k] = entry_valid[k] && entry_slot[k] == release_slot && entry_pipe[k] == 2'(p);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_now <= '0;
        end else begin
            release_now <= release_next;
        end
    end

    assign released = release_now[0] | release_now[1] | release_now[2] | release_now[3];

    // Release outputs, zero when nothing is released
    for (genvar p = 0; p < 4; p++) begin : g_release
        logic [27:0] selected;

        always_comb begin
            selected = '0;
            for (int k = 0; k < ENTRIES; k++) begin
                selected |= release_now[p][k] ? entry_data[k] : '0;
            end
        end

        assign release_valid[p] = |release_now[p];
        assign release_data[p] = selected;
    end

    // The checks start at the first reset, because the state before it is
    // unknown. The flags feed only the assertions, so synthesis removes them.
    // An entry's turn is the cycle in which the write pointer's previous step
    // could write it, whether or not a result comes.
    logic reset_seen = 1'b0;
    logic [ENTRIES-1:0] turn;

    always @(posedge clk) begin
        turn <= write_pointer;
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
        if (rst_n && reset_seen) begin
            for (int k = 0; k < ENTRIES; k++) begin
                assert (!(turn[k] && entry_valid[k] && !released[k]))
                    else $error("result store entry %0d comes round before its release", k);
            end
            for (int p = 0; p < 4; p++) begin
                assert ($onehot0(release_now[p]))
                    else $error("two results of pipe %0d released by one store", p);
            end
        end
    end

endmodule
