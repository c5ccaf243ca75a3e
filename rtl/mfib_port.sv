// Request port of one pipe: port register, ready and the holding buffer
//
// The port register and ready sit in the west strip, and the four-entry holding
// buffer sits in the spine, a wire cycle away. The port register also takes the
// seed-free shard bits of the request key for all rotations, so the crossing only
// picks a tag. Ready is computed from the buffer occupancy and port register of
// the current cycle, which leaves room for the one beat that can still arrive
// after ready falls, so the buffer never overflows.
module mfib_port #(
    parameter int WIDTH = 87
) (
    input  logic             clk,
    input  logic             port_rst_n,
    input  logic             strip_rst_n,
    input  logic             rst_n,
    input  logic             initialized,
    input  logic             scan_en,

    input  logic             req_valid,
    output logic             req_ready,
    input  logic [87:0]      req_data,

    output logic             beat_valid,
    output logic [87:0]      beat_data,
    output logic [47:0]      beat_shards,

    input  logic             push,
    input  logic [WIDTH-1:0] push_entry,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_entry,
    output logic [3:0]       write_select,
    output logic [3:0]       read_select
);

    logic             accept;
    logic [47:0]      shards;
    logic             room;
    logic [3:0]       filled;
    logic [WIDTH-1:0] entry [4];

    // Port register
    assign accept = req_valid & req_ready;

    always_ff @(posedge clk) begin
        if (!strip_rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= accept;
        end
    end

    mfib_tag_partial u_tag_partial (
        .key    (req_data[75:0]),
        .shards (shards)
    );

    always_ff @(posedge clk) begin
        beat_data <= req_data;
        beat_shards <= shards;
    end

    // Ready, from h + r + a <= 3
    assign room = beat_valid && accept ? !filled[1] : beat_valid || accept ? !filled[2] : !filled[3];

    always_ff @(posedge clk) begin
        if (!port_rst_n) begin
            req_ready <= 1'b0;
        end else begin
            req_ready <= initialized & room;
        end
    end

    // Holding buffer occupancy, filled[k] set when more than k entries are held.
    // Pop arrives late in the cycle, so it makes the last choice.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            filled <= '0;
        end else if (pop) begin
            filled <= push ? filled : {1'b0, filled[3:1]};
        end else begin
            filled <= push ? {filled[2:0], 1'b1} : filled;
        end
    end

    // Buffer pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_select <= 4'b0001;
            read_select <= 4'b0001;
        end else begin
            if (push) begin
                write_select <= {write_select[2:0], write_select[3]};
            end
            if (pop) begin
                read_select <= {read_select[2:0], read_select[3]};
            end
        end
    end

    // Buffer entries
    for (genvar k = 0; k < 4; k++) begin : g_entry
        logic             gated_clk;
        logic [WIDTH-1:0] stored;

        mfib_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (push & write_select[k]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored <= push_entry;
        end

        assign entry[k] = stored;
    end

    // Head
    assign head_valid = filled[0];

    always_comb begin
        head_entry = '0;
        for (int k = 0; k < 4; k++) begin
            head_entry |= read_select[k] ? entry[k] : '0;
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
            assert (!(push && !pop && filled[3]))
                else $error("holding buffer overflow");
        end
    end

endmodule
