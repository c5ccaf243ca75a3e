// Check bits of the entry codeword
module mfib_secded_encode (
    input  logic [102:0] data,
    output logic [7:0]   check
);

    // Data bits that Hamming check bit 2^k covers
    function automatic logic [102:0] hamming_mask(int k);
        int index;
        hamming_mask = '0;
        index = 0;
        for (int position = 1; position < 111; position++) begin
            if ((position & (position - 1)) != 0) begin
                hamming_mask[index] = ((position >> k) % 2) != 0;
                index++;
            end
        end
    endfunction

    // The overall parity covers the data and the seven Hamming bits. A data bit enters
    // it once directly and once through each Hamming bit that covers it, so only the
    // data bits at positions with an even number of ones remain.
    function automatic logic [102:0] parity_mask();
        int index;
        int ones;
        parity_mask = '0;
        index = 0;
        for (int position = 1; position < 111; position++) begin
            if ((position & (position - 1)) != 0) begin
                ones = 0;
                for (int k = 0; k < 7; k++) begin
                    ones += (position >> k) % 2;
                end
                parity_mask[index] = (ones % 2) == 0;
                index++;
            end
        end
    endfunction

    localparam logic [102:0] PARITY_MASK = parity_mask();

    assign check[0] = ^(data & PARITY_MASK);

    for (genvar k = 0; k < 7; k++) begin : g_hamming
        localparam logic [102:0] MASK = hamming_mask(k);
        assign check[k + 1] = ^(data & MASK);
    end

endmodule
