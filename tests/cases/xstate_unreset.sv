// Stand-in for mfib as in xstate_mfib.sv, with the result valid registers
// left out of reset
module mfib (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        req0_valid,
    output logic        req0_ready,
    input  logic [87:0] req0_data,
    output logic        res0_valid,
    output logic [27:0] res0_data,
    input  logic        req1_valid,
    output logic        req1_ready,
    input  logic [87:0] req1_data,
    output logic        res1_valid,
    output logic [27:0] res1_data,
    input  logic        req2_valid,
    output logic        req2_ready,
    input  logic [87:0] req2_data,
    output logic        res2_valid,
    output logic [27:0] res2_data,
    input  logic        req3_valid,
    output logic        req3_ready,
    input  logic [87:0] req3_data,
    output logic        res3_valid,
    output logic [27:0] res3_data,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic       first_stage;
    logic       port_rst_n;
    logic [8:0] walk;
    logic [3:0] ready;
    logic [3:0] taken [20];
    logic [3:0] valid;

    always_ff @(posedge clk) begin
        first_stage <= rst_n;
        port_rst_n <= first_stage;
    end

    // Reset walk
    always_ff @(posedge clk) begin
        if (!port_rst_n) begin
            walk <= '0;
            ready <= '0;
        end else begin
            if (walk != 9'd261)
                walk <= walk + 9'd1;
            ready <= {4{walk == 9'd261}};
        end
    end

    // Lookups answered in order
    always_ff @(posedge clk) begin
        if (!port_rst_n) begin
            for (int slot = 0; slot < 20; slot++)
                taken[slot] <= '0;
        end else begin
            taken[0] <= {req3_valid, req2_valid, req1_valid, req0_valid} & ready;
            for (int slot = 1; slot < 20; slot++)
                taken[slot] <= taken[slot - 1];
        end
    end

    always_ff @(posedge clk) begin
        for (int pipe = 0; pipe < 4; pipe++)
            if (taken[19][pipe])
                valid[pipe] <= 1'b1;
            else if (valid[pipe])
                valid[pipe] <= 1'b0;
    end

    assign {req3_ready, req2_ready, req1_ready, req0_ready} = ready;
    assign {res3_valid, res2_valid, res1_valid, res0_valid} = valid;
    assign res0_data = '0;
    assign res1_data = '0;
    assign res2_data = '0;
    assign res3_data = '0;
    assign scan_out = '0;

endmodule
