// Shard of the requests of one pipe: rotation by the seed, then the seeded
// CRC-16 (0x1021)
//
// The CRC is linear, so crc = L(key rotated by seed[3:0]) ^ S(seed). The shard bits
// decide the grant and have the least time, so the port register takes their L part
// for all 16 rotations (mfib_tag_partial), and as a request enters the holding
// buffer we keep a shard tag per entry for the seed in force. When a seed beat
// issues, every tag is picked again for the new seed. The shard computes the bucket
// from the key and the seed that the lanes carry.
//
// An entry written in the cycle in which a seed beat issues has no time left for the
// late choice of seed, so it gets a second tag for the new seed and a bit that picks
// it at the head.
module mfib_hash (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        push,
    input  logic [3:0]  write_select,
    input  logic [47:0] push_shards,
    input  logic        push_no_op,
    input  logic [3:0]  read_select,

    input  logic        head_seed,
    input  logic [15:0] seed_value,
    input  logic        seed_issue,
    input  logic        seed_issued,

    output logic [2:0]  shard
);

    localparam logic [15:0] POLYNOMIAL = 16'h1021;

    // Inputs of a CRC bit over {seed, rotated key}. The bitwise CRC is run once on
    // masks instead of values, so every output bit becomes one balanced XOR tree.
    function automatic logic [91:0] crc_term(logic [3:0] index);
        logic [91:0] state [16];
        logic [91:0] feedback;
        for (int k = 0; k < 16; k++) begin
            state[k] = 92'(1) << (76 + k);
        end
        for (int i = 75; i >= 0; i--) begin
            feedback = state[15] ^ (92'(1) << i);
            for (int k = 15; k > 0; k--) begin
                state[k] = state[k - 1] ^ (POLYNOMIAL[k] ? feedback : '0);
            end
            state[0] = POLYNOMIAL[0] ? feedback : '0;
        end
        return state[index];
    endfunction

    // Shard of a precomputed entry for a one-hot rotation and the seed part
    function automatic logic [2:0] pick(logic [47:0] shards, logic [15:0] rotation, logic [2:0] seed_shard);
        logic [2:0] linear;
        linear = '0;
        for (int r = 0; r < 16; r++) begin
            linear |= rotation[r] ? shards[3 * r +: 3] : '0;
        end
        return linear ^ seed_shard;
    endfunction

    logic [2:0]       seed_value_shard;
    logic [2:0]       pending_seed_shard;
    logic [2:0]       seed_shard_register;
    logic [2:0]       seed_shard;
    logic [15:0]      next_rotation;
    logic [15:0]      pending_rotation;
    logic [15:0]      rotation_register;
    logic [15:0]      rotation;
    logic [2:0]       push_tag;
    logic [2:0]       push_seed_tag;
    logic [3:0][2:0]  head_tag;

    // Seed part of the shard bits and seed[3:0] one-hot, for the seed beat at the head
    for (genvar j = 0; j < 3; j++) begin : g_seed_shard
        localparam logic [91:0] TERM = crc_term(4'(j));
        assign seed_value_shard[j] = ^(seed_value & TERM[91:76]);
    end

    assign next_rotation = 16'd1 << seed_value[3:0];

    // The same for the seed in force. Like the seed itself, they switch to the copy
    // taken at the head in the cycle after the issue.
    always_ff @(posedge clk) begin
        if (head_seed) begin
            pending_seed_shard <= seed_value_shard;
            pending_rotation <= next_rotation;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seed_shard_register <= '0;
            rotation_register <= 16'd1;
        end else begin
            seed_shard_register <= seed_shard;
            rotation_register <= rotation;
        end
    end

    assign seed_shard = seed_issued ? pending_seed_shard : seed_shard_register;
    assign rotation = seed_issued ? pending_rotation : rotation_register;

    // Shard tags of the entry being written, for the seed in force and for the seed
    // beat at pipe 0's head. Seed and reserved beats go to shard 0.
    assign push_tag = push_no_op ? 3'd0 : pick(push_shards, rotation, seed_shard);
    assign push_seed_tag = push_no_op ? 3'd0 : pick(push_shards, next_rotation, seed_value_shard);

    // Shard tags per entry
    for (genvar k = 0; k < 4; k++) begin : g_entry
        logic        gated_clk;
        logic [48:0] stored;
        logic [2:0]  stored_seed_tag;
        logic [2:0]  tag;
        logic        use_seed_tag;

        mfib_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (push & write_select[k]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored <= {push_no_op, push_shards};
            stored_seed_tag <= push_seed_tag;
        end

        always_ff @(posedge clk) begin
            if (push && write_select[k]) begin
                tag <= push_tag;
                use_seed_tag <= seed_issue;
            end else if (seed_issue) begin
                tag <= stored[48] ? 3'd0 : pick(stored[47:0], next_rotation, seed_value_shard);
                use_seed_tag <= 1'b0;
            end
        end

        assign head_tag[k] = use_seed_tag ? stored_seed_tag : tag;
    end

    // Shard of the head
    always_comb begin
        shard = '0;
        for (int k = 0; k < 4; k++) begin
            shard |= read_select[k] ? head_tag[k] : '0;
        end
    end

endmodule
