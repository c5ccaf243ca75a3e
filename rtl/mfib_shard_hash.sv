// Bucket of a request, from its key and the seed in force at its issue: the key
// rotated left by seed[3:0], then the CRC-16 (0x1021) over the rotated key,
// started from the seed. The bitwise CRC runs once on masks at elaboration, so
// every bucket bit becomes one balanced XOR tree.
module mfib_shard_hash (
    input  logic [75:0] key,
    input  logic [15:0] seed,
    output logic [7:0]  bucket
);

    localparam logic [15:0] POLYNOMIAL = 16'h1021;

    // Inputs of a CRC bit over {seed, rotated key}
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

    logic [4:0][75:0] rotated;

    // Left rotation by seed[3:0]
    assign rotated[0] = key;

    for (genvar k = 0; k < 4; k++) begin : g_rotate
        localparam int STEP = 1 << k;
        assign rotated[k + 1] = seed[k] ? {rotated[k][75 - STEP:0], rotated[k][75:76 - STEP]} : rotated[k];
    end

    // Bucket, CRC bits 10:3
    for (genvar j = 0; j < 8; j++) begin : g_bucket
        localparam logic [91:0] TERM = crc_term(4'(j + 3));
        assign bucket[j] = ^({seed, rotated[4]} & TERM);
    end

endmodule
