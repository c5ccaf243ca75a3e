// Configuration beats of pipe 0: staging register, write entries and the hash seed
//
// Beats are decoded as they cross from the port register into the holding buffer.
// A stage beat loads the staging register and stops there, and a write beat picks
// up the staged key and way on its way into the buffer. A seed beat sets the seed
// in force from the cycle after its issue.
module mfib_config (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         beat_valid,
    input  logic [87:0]  beat_data,
    input  logic [47:0]  beat_shards,
    output logic         push,
    output logic [135:0] push_entry,
    output logic [47:0]  push_shards,
    output logic         push_no_op,

    input  logic         head_seed,
    input  logic [15:0]  head_seed_value,
    input  logic         pop,
    output logic         seed_issue,
    output logic         seed_issued,
    output logic [15:0]  seed
);

    localparam logic [1:0] KIND_LOOKUP = 2'd0;
    localparam logic [1:0] KIND_WRITE = 2'd1;
    localparam logic [1:0] KIND_NO_OP = 2'd2;

    logic        configuration;
    logic [1:0]  beat_type;
    logic        stage;
    logic        write;
    logic [75:0] staged_key;
    logic [2:0]  staged_way;
    logic [47:0] staged_shards;
    logic [1:0]  kind;
    logic [15:0] pending_seed;
    logic [15:0] seed_register;

    // Beat decode
    assign configuration = beat_data[87];
    assign beat_type = beat_data[86:85];
    assign stage = configuration && beat_type == 2'd0;
    assign write = configuration && beat_type == 2'd1;

    always_comb begin
        if (!configuration) begin
            kind = KIND_LOOKUP;
        end else if (beat_type == 2'd1) begin
            kind = KIND_WRITE;
        end else begin
            kind = KIND_NO_OP;
        end
    end

    // Staging register, with the shard bits of the staged key
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            staged_key <= '0;
            staged_way <= '0;
            staged_shards <= '0;
        end else if (beat_valid && stage) begin
            staged_key <= beat_data[75:0];
            staged_way <= beat_data[78:76];
            staged_shards <= beat_shards;
        end
    end

    // Entry into the holding buffer, with the seed value of a seed beat in the key field
    assign push = beat_valid & !stage;
    assign push_entry[75:0] = write ? staged_key : beat_data[75:0];
    assign push_entry[86:76] = beat_data[86:76];
    assign push_entry[88:87] = kind;
    assign push_entry[91:89] = staged_way;
    assign push_entry[134:92] = beat_data[42:0];
    assign push_entry[135] = configuration && beat_type == 2'd2;
    assign push_shards = write ? staged_shards : beat_shards;
    assign push_no_op = kind == KIND_NO_OP;

    // Seed. The issue of a seed beat is known only late in its cycle, so we just note
    // it, and take the value from a copy made while the beat waited at the head.
    always_ff @(posedge clk) begin
        if (head_seed) begin
            pending_seed <= head_seed_value;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seed_issued <= 1'b0;
            seed_register <= '0;
        end else begin
            seed_issued <= seed_issue;
            seed_register <= seed;
        end
    end

    assign seed_issue = pop & head_seed;
    assign seed = seed_issued ? pending_seed : seed_register;

endmodule
