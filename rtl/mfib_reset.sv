// Reset synchronizer and distribution, and the wait for the shards' reset walk
module mfib_reset (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [7:0] init_done,
    output logic       port_rst_n,
    output logic       top_rst_n,
    output logic       shard_rst_n,
    output logic       initialized
);

    logic [7:0] init_done_spine;

    // The ready registers take the synchronizer output directly, so that they drop
    // one edge before the port register behind them is reset.
    mfib_sync u_sync (
        .clk      (clk),
        .async_in (rst_n),
        .sync_out (port_rst_n)
    );

    // Reset pipeline
    always_ff @(posedge clk) begin
        top_rst_n <= port_rst_n;
        shard_rst_n <= top_rst_n;
    end

    // Walk done on every shard
    always_ff @(posedge clk) begin
        if (!top_rst_n) begin
            init_done_spine <= '0;
            initialized <= 1'b0;
        end else begin
            init_done_spine <= init_done;
            initialized <= &init_done_spine;
        end
    end

endmodule
