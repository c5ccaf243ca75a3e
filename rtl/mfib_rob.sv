// Release side of one pipe's reorder buffer
//
// A request issued in cycle t has its result held in its shard's result store,
// tagged with the pipe and slot t mod 20. In cycle u every store drives the result
// of slot (u + 2) mod 20 for this pipe, if it holds it, so the OR of the eight
// stores is the result issued in cycle u - 18, and it leaves the output register
// on the port exactly 20 cycles after its issue.
module mfib_rob (
    input  logic            clk,
    input  logic            strip_rst_n,
    input  logic            rst_n,

    input  logic [7:0]       store_valid,
    input  logic [7:0][27:0] store_data,

    output logic            res_valid,
    output logic [27:0]     res_data
);

    logic        release_valid;
    logic [27:0] release_data;
    logic [27:0] release_input;

    // Release register. Its data is zero when nothing is released, which keeps
    // res_data zero while res_valid is low.
    always_comb begin
        release_input = '0;
        for (int s = 0; s < 8; s++) begin
            release_input |= store_data[s];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
        end else begin
            release_valid <= |store_valid;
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
            assert ($onehot0(store_valid))
                else $error("results of one slot released by two stores");
        end
    end

endmodule
