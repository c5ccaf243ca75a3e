// Result registers of the shards and the write selects of the reorder buffers
module mfib_result_xbar (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic [7:0]            result_valid,
    input  logic [7:0][1:0]       result_pipe,
    input  logic [7:0][4:0]       result_slot,
    input  logic [7:0][27:0]      result_data,

    output logic [3:0][7:0][19:0] write_select,
    output logic [7:0][27:0]      write_data
);

    logic [7:0]      valid;
    logic [7:0][1:0] pipe;
    logic [7:0][4:0] slot;

    // Result registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= result_valid;
        end
    end

    always_ff @(posedge clk) begin
        pipe <= result_pipe;
        slot <= result_slot;
        write_data <= result_data;
    end

    // Pipe and slot decode
    for (genvar s = 0; s < 8; s++) begin : g_shard
        logic [19:0] slot_select;

        assign slot_select = valid[s] ? 20'd1 << slot[s] : '0;

        for (genvar p = 0; p < 4; p++) begin : g_pipe
            assign write_select[p][s] = pipe[s] == 2'(p) ? slot_select : '0;
        end
    end

endmodule
