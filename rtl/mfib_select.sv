// Priority select over the ways and the result register. The lowest matching way
// gives the hit and its payload, and a double error in any way sets the
// uncorrectable bit. Writes and no-ops return all-zero data. Outside a reset the
// outputs are zero in every cycle without a result. Only result_valid takes the
// reset, so the other fields clear one cycle after it falls.
module mfib_select #(
    parameter int WAYS = 8
) (
    input  logic                  clk,
    input  logic                  reset_n,

    input  logic                  request_valid,
    input  logic                  request_lookup,
    input  logic [10:0]           request_ingress,
    input  logic [1:0]            request_pipe,
    input  logic [4:0]            request_slot,

    input  logic [WAYS-1:0]       match,
    input  logic [WAYS-1:0][10:0] expected_interface,
    input  logic [WAYS-1:0][13:0] group,
    input  logic [WAYS-1:0]       rpf_enable,
    input  logic [WAYS-1:0]       double_error,

    output logic                  result_valid,
    output logic [1:0]            result_pipe,
    output logic [4:0]            result_slot,
    output logic [27:0]           result_data
);

    // RPF check in every way, ahead of the select
    logic [WAYS-1:0] rpf_pass;

    for (genvar way = 0; way < WAYS; way++) begin : g_rpf
        assign rpf_pass[way] = !rpf_enable[way] || (expected_interface[way] == request_ingress);
    end

    // Lowest matching way
    logic [WAYS-1:0] first;
    logic            hit;
    logic            selected_rpf_pass;
    logic [10:0]     selected_interface;
    logic [13:0]     selected_group;
    logic            uncorrectable;

    for (genvar way = 0; way < WAYS; way++) begin : g_first
        if (way == 0) begin : g_lowest
            assign first[way] = match[way];
        end else begin : g_higher
            assign first[way] = match[way] && !(|match[way - 1:0]);
        end
    end

    always_comb begin
        selected_rpf_pass = 1'b0;
        selected_interface = '0;
        selected_group = '0;
        for (int way = 0; way < WAYS; way++) begin
            selected_rpf_pass = selected_rpf_pass | (first[way] & rpf_pass[way]);
            selected_interface = selected_interface | ({11{first[way]}} & expected_interface[way]);
            selected_group = selected_group | ({14{first[way]}} & group[way]);
        end
    end

    assign hit = |match;
    assign uncorrectable = |double_error;

    // Result register
    logic [27:0] result_next;

    assign result_next = {uncorrectable, selected_group, selected_interface, selected_rpf_pass, hit};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= request_valid;
        end
    end

    always_ff @(posedge clk) begin
        result_pipe <= request_valid ? request_pipe : 2'd0;
        result_slot <= request_valid ? request_slot : 5'd0;
        result_data <= request_lookup ? result_next : 28'd0;
    end

endmodule
