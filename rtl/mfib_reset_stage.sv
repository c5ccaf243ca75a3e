// One register of the reset pipeline, copied per region. Synthesis merges equal
// flops, so each copy stays an instance of its own.
(* keep_hierarchy *)
module mfib_reset_stage (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst_n_out
);

    (* keep *) logic stage;

    always_ff @(posedge clk) begin
        stage <= rst_n_in;
    end

    assign rst_n_out = stage;

endmodule
