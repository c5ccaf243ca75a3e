// Shard bits of a key without the seed, for all 16 rotations
//
// The CRC is linear, so crc[2:0] is the XOR of a part from the key rotated by
// seed[3:0] and a part from the seed alone. This computes the key part for every
// rotation, and the seed in force picks one later. The bitwise CRC runs once on
// masks at elaboration, so every output bit becomes one balanced XOR tree.
module mfib_tag_partial (
    input  logic [75:0] key,
    output logic [47:0] shards
);

    localparam logic [15:0] POLYNOMIAL = 16'h1021;

    // Key bits of a CRC bit for the key rotated left by amount, from a zero start.
    // rot[i] = key[(i - amount) mod 76] enters first for i = 75.
    function automatic logic [75:0] key_term(logic [3:0] index, int amount);
        logic [75:0] state [16];
        logic [75:0] feedback;
        for (int k = 0; k < 16; k++) begin
            state[k] = '0;
        end
        for (int i = 75; i >= 0; i--) begin
            feedback = state[15] ^ (76'(1) << ((i - amount + 76) % 76));
            for (int k = 15; k > 0; k--) begin
                state[k] = state[k - 1] ^ (POLYNOMIAL[k] ? feedback : '0);
            end
            state[0] = POLYNOMIAL[0] ? feedback : '0;
        end
        return state[index];
    endfunction

    for (genvar r = 0; r < 16; r++) begin : g_rotation
        for (genvar j = 0; j < 3; j++) begin : g_bit
            localparam logic [75:0] MASK = key_term(4'(j), r);
            assign shards[3 * r + j] = ^(key & MASK);
        end
    end

endmodule
