// Syndrome of the entry codeword: the data bits as read, the bit to correct and a double error
module mfib_secded_decode (
    input  logic [110:0] codeword,
    output logic [102:0] data,
    output logic [102:0] error,
    output logic         double_error
);

    // Positions 1 to 110 whose bit k is set
    function automatic logic [110:0] syndrome_mask(int k);
        syndrome_mask = '0;
        for (int position = 1; position < 111; position++) begin
            syndrome_mask[position] = ((position >> k) % 2) != 0;
        end
    endfunction

    function automatic int data_position(int index);
        int count;
        count = 0;
        data_position = 0;
        for (int position = 1; position < 111; position++) begin
            if ((position & (position - 1)) != 0) begin
                if (count == index) begin
                    data_position = position;
                end
                count++;
            end
        end
    endfunction

    logic [6:0] syndrome;
    logic       parity;

    for (genvar k = 0; k < 7; k++) begin : g_syndrome
        localparam logic [110:0] MASK = syndrome_mask(k);
        assign syndrome[k] = ^(codeword & MASK);
    end

    assign parity = ^codeword;

    // The syndrome names the bit to correct whatever the parity says. When the
    // parity shows a double error, the way cannot match and the data is not used.
    for (genvar index = 0; index < 103; index++) begin : g_data
        localparam int POSITION = data_position(index);
        assign data[index] = codeword[POSITION];
        assign error[index] = (syndrome == 7'(POSITION));
    end

    assign double_error = parity ? (syndrome > 7'd110) : (syndrome != 7'd0);

endmodule
