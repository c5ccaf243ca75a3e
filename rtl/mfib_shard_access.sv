// SRAM access of a shard. In its dequeue cycle we hash the queue head's key and seed
// to its bucket, and the access register takes the bucket with the head's fields. In
// the next cycle the access register drives the address and controls of every way:
// a lookup reads all ways, a write stores its codeword with the bit flips in its own
// way, and a no-op leaves the SRAMs idle. After reset we write the all-zero codeword
// to every bucket of all ways at once, then raise init_done. Kind, ingress, pipe and
// slot follow the read in a two-stage pipeline to the select stage, and the key
// reaches the ways in the read cycle.
module mfib_shard_access #(
    parameter int WAYS = 8
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_en,

    input  logic             head_valid,
    input  logic [75:0]      head_key,
    input  logic [10:0]      head_interface,
    input  logic [15:0]      head_seed,
    input  logic [4:0]       head_slot,
    input  logic [1:0]       head_pipe,
    input  logic [1:0]       head_kind,
    input  logic [2:0]       head_way,
    input  logic [13:0]      head_group,
    input  logic             head_entry_valid,
    input  logic             head_rpf_enable,
    input  logic [6:0]       head_flip_a_position,
    input  logic             head_flip_a_enable,
    input  logic [6:0]       head_flip_b_position,
    input  logic             head_flip_b_enable,
    input  logic [7:0]       head_check,

    output logic [WAYS-1:0]  sram_chip_enable,
    output logic [WAYS-1:0]  sram_write_enable,
    output logic [7:0]       sram_address,
    output logic [110:0]     sram_write_data,
    output logic             capture,
    output logic [75:0]      lookup_key,

    output logic             request_valid,
    output logic             request_lookup,
    output logic [10:0]      request_ingress,
    output logic [1:0]       request_pipe,
    output logic [4:0]       request_slot,

    output logic             init_done
);

    localparam logic [1:0] KIND_LOOKUP = 2'd0;
    localparam logic [1:0] KIND_WRITE = 2'd1;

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

    // Bucket
    logic [7:0] head_bucket;

    mfib_shard_hash u_hash (
        .key    (head_key),
        .seed   (head_seed),
        .bucket (head_bucket)
    );

    // Access register. Rotation and CRC take about 350 ps, more than the head to
    // SRAM path had to spare, so the bucket is registered and the access follows
    // one cycle after the dequeue.
    logic        access_valid;
    logic [75:0] access_key;
    logic [10:0] access_interface;
    logic [7:0]  access_bucket;
    logic [4:0]  access_slot;
    logic [1:0]  access_pipe;
    logic [1:0]  access_kind;
    logic [2:0]  access_way;
    logic [13:0] access_group;
    logic        access_entry_valid;
    logic        access_rpf_enable;
    logic [6:0]  access_flip_a_position;
    logic        access_flip_a_enable;
    logic [6:0]  access_flip_b_position;
    logic        access_flip_b_enable;
    logic [7:0]  access_check;
    logic        access_clk;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            access_valid <= 1'b0;
        end else begin
            access_valid <= head_valid;
        end
    end

    mfib_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (head_valid),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        access_key <= head_key;
        access_interface <= head_interface;
        access_bucket <= head_bucket;
        access_slot <= head_slot;
        access_pipe <= head_pipe;
        access_kind <= head_kind;
        access_way <= head_way;
        access_group <= head_group;
        access_entry_valid <= head_entry_valid;
        access_rpf_enable <= head_rpf_enable;
        access_flip_a_position <= head_flip_a_position;
        access_flip_a_enable <= head_flip_a_enable;
        access_flip_b_position <= head_flip_b_position;
        access_flip_b_enable <= head_flip_b_enable;
        access_check <= head_check;
    end

    // Reset walk
    logic       walk;
    logic [7:0] walk_address;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            walk_address <= 8'd0;
            init_done <= 1'b0;
        end else if (!init_done) begin
            walk_address <= walk_address + 8'd1;
            init_done <= (walk_address == 8'd255);
        end
    end

    // The walk waits at address 0 through reset, so we keep the SRAMs idle until reset ends
    assign walk = reset_n && !init_done;

    // Address and controls
    logic lookup;
    logic write;

    assign lookup = (access_kind == KIND_LOOKUP);
    assign write = (access_kind == KIND_WRITE);

    for (genvar way = 0; way < WAYS; way++) begin : g_control
        logic selected;
        assign selected = write && (access_way == 3'(way));
        assign sram_chip_enable[way] = walk || (access_valid && (lookup || selected));
        assign sram_write_enable[way] = walk || (access_valid && selected);
    end

    assign sram_address = init_done ? access_bucket : walk_address;

    // Codeword of a write
    logic [102:0] write_data;
    logic [110:0] codeword;
    logic [110:0] flip_a;
    logic [110:0] flip_b;

    assign write_data = {access_rpf_enable, access_entry_valid, access_group, access_interface, access_key};

    assign codeword[0] = access_check[0];

    for (genvar k = 0; k < 7; k++) begin : g_check
        assign codeword[1 << k] = access_check[k + 1];
    end

    for (genvar index = 0; index < 103; index++) begin : g_data
        localparam int POSITION = data_position(index);
        assign codeword[POSITION] = write_data[index];
    end

    // Bit flips
    for (genvar position = 0; position < 111; position++) begin : g_flip
        assign flip_a[position] = access_flip_a_enable && (access_flip_a_position == 7'(position));
        assign flip_b[position] = access_flip_b_enable && (access_flip_b_position == 7'(position));
    end

    assign sram_write_data = init_done ? (codeword ^ flip_a ^ flip_b) : 111'd0;

    // Side-band stage 1, beside the SRAM read
    logic        stage_valid;
    logic        stage_lookup;
    logic [75:0] stage_key;
    logic [10:0] stage_ingress;
    logic [1:0]  stage_pipe;
    logic [4:0]  stage_slot;
    logic        stage_clk;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            stage_valid <= 1'b0;
            stage_lookup <= 1'b0;
        end else begin
            stage_valid <= access_valid;
            stage_lookup <= access_valid && lookup;
        end
    end

    mfib_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (access_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        stage_key <= access_key;
        stage_ingress <= access_interface;
        stage_pipe <= access_pipe;
        stage_slot <= access_slot;
    end

    // The ways load their corrected registers in the cycle after a lookup read
    assign capture = stage_lookup;
    assign lookup_key = stage_key;

    // Side-band stage 2, beside the corrected registers
    logic request_clk;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            request_valid <= 1'b0;
            request_lookup <= 1'b0;
        end else begin
            request_valid <= stage_valid;
            request_lookup <= stage_lookup;
        end
    end

    mfib_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (stage_valid),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_ingress <= stage_ingress;
        request_pipe <= stage_pipe;
        request_slot <= stage_slot;
    end

endmodule
