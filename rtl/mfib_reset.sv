// Reset synchronizer and distribution, and the wait for the shards' reset walk
//
// After the synchronizer, each region has its own copy of every later reset
// stage, so no reset net spans the die. All copies of a stage load from the
// stage before it and change on the same edge.
module mfib_reset (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [7:0] init_done,
    output logic       port_rst_n,
    output logic [3:0] strip_rst_n,
    output logic [3:0] spine_rst_n,
    output logic       crossbar_rst_n,
    output logic [7:0] store_rst_n,
    output logic [7:0] shard_rst_n,
    output logic       initialized
);

    logic [7:0] init_done_spine;

    // The ready registers take the synchronizer output directly, so that they drop
    // one edge before the port register behind them is reset. The synchronizer is
    // not copied: copies could resolve a late edge of rst_n in different cycles.
    mfib_sync u_sync (
        .clk      (clk),
        .async_in (rst_n),
        .sync_out (port_rst_n)
    );

    // Port and output registers, and the spine logic of each pipe
    for (genvar p = 0; p < 4; p++) begin : g_pipe
        mfib_reset_stage u_strip (
            .clk       (clk),
            .rst_n_in  (port_rst_n),
            .rst_n_out (strip_rst_n[p])
        );

        mfib_reset_stage u_spine (
            .clk       (clk),
            .rst_n_in  (port_rst_n),
            .rst_n_out (spine_rst_n[p])
        );
    end

    // Crossbars and configuration
    mfib_reset_stage u_crossbar (
        .clk       (clk),
        .rst_n_in  (port_rst_n),
        .rst_n_out (crossbar_rst_n)
    );

    // Result stores, on the same stage as the crossbars, since their release slot
    // counts in step with the issue slot
    for (genvar s = 0; s < 8; s++) begin : g_store
        mfib_reset_stage u_store (
            .clk       (clk),
            .rst_n_in  (port_rst_n),
            .rst_n_out (store_rst_n[s])
        );
    end

    // Shards
    for (genvar s = 0; s < 8; s++) begin : g_shard
        mfib_reset_stage u_shard (
            .clk       (clk),
            .rst_n_in  (crossbar_rst_n),
            .rst_n_out (shard_rst_n[s])
        );
    end

    // Walk done on every shard
    always_ff @(posedge clk) begin
        if (!crossbar_rst_n) begin
            init_done_spine <= '0;
            initialized <= 1'b0;
        end else begin
            init_done_spine <= init_done;
            initialized <= &init_done_spine;
        end
    end

endmodule
