// Result registers of the shards
module mfib_result_xbar (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [7:0]       result_valid,
    input  logic [7:0][1:0]  result_pipe,
    input  logic [7:0][4:0]  result_slot,
    input  logic [7:0][27:0] result_data,

    output logic [7:0]       write_valid,
    output logic [7:0][1:0]  write_pipe,
    output logic [7:0][4:0]  write_slot,
    output logic [7:0][27:0] write_data
);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= '0;
        end else begin
            write_valid <= result_valid;
        end
    end

    always_ff @(posedge clk) begin
        write_pipe <= result_pipe;
        write_slot <= result_slot;
        write_data <= result_data;
    end

endmodule
