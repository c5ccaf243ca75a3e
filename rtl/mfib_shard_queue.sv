// Eight-entry request queue of a shard. Up to four lanes are written in a cycle, in
// round-robin order from the pointer P, which moves by the same rule as the top's
// grant, so requests are served in grant order. One entry leaves in every cycle in
// which the queue is not empty. We keep a copy of the oldest entry in a head
// register, loaded from the entries or straight from the lanes, so that the bucket
// hash starts at a register and not at an eight-way mux.
module mfib_shard_queue (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic [3:0]   lane_valid,
    input  logic [139:0] lane0_data,
    input  logic [7:0]   lane0_check,
    input  logic [91:0]  lane1_data,
    input  logic [91:0]  lane2_data,
    input  logic [91:0]  lane3_data,
    input  logic [15:0]  lane_seed,
    output logic         head_valid,
    output logic [75:0]  head_key,
    output logic [10:0]  head_interface,
    output logic [15:0]  head_seed,
    output logic [4:0]   head_slot,
    output logic [1:0]   head_pipe,
    output logic [1:0]   head_kind,
    output logic [2:0]   head_way,
    output logic [13:0]  head_group,
    output logic         head_entry_valid,
    output logic         head_rpf_enable,
    output logic [6:0]   head_flip_a_position,
    output logic         head_flip_a_enable,
    output logic [6:0]   head_flip_b_position,
    output logic         head_flip_b_enable,
    output logic [7:0]   head_check
);

    localparam logic [1:0] KIND_WRITE = 2'd1;

    // Lane words: kind, interface, slot and key
    logic [93:0]  lane_word [4];
    logic [10:0]  lane0_interface;
    logic [42:0]  lane0_write;

    // A write carries its expected interface where a lookup has the ingress
    assign lane0_interface = (lane0_data[93:92] == KIND_WRITE) ? lane0_data[107:97] : lane0_data[86:76];

    assign lane_word[0] = {lane0_data[93:92], lane0_interface, lane0_data[91:87], lane0_data[75:0]};
    assign lane_word[1] = {2'd0, lane1_data[86:76], lane1_data[91:87], lane1_data[75:0]};
    assign lane_word[2] = {2'd0, lane2_data[86:76], lane2_data[91:87], lane2_data[75:0]};
    assign lane_word[3] = {2'd0, lane3_data[86:76], lane3_data[91:87], lane3_data[75:0]};

    // Only lane 0 carries writes, so every entry takes its write fields from lane 0.
    // The seed is shared by all lanes in the same way.
    assign lane0_write = {lane0_check, lane0_data[139:108], lane0_data[96:94]};

    // Pointers
    logic [3:0] occupancy;
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic [1:0] grant_pointer;
    logic [3:0] occupancy_next;
    logic [2:0] enqueue_count;
    logic [1:0] grant_pointer_next;

    assign head_valid = (occupancy != 4'd0);

    assign enqueue_count = 3'(lane_valid[0]) + 3'(lane_valid[1]) + 3'(lane_valid[2]) + 3'(lane_valid[3]);

    // place[lane][k] is set when the lane is valid and exactly k valid lanes come
    // before it in order from the pointer. The lane valid bits arrive late, so we
    // decode the order from the pointer first and count only at the end.
    logic [3:0] place [4];

    for (genvar lane = 0; lane < 4; lane++) begin : g_place
        logic [3:0] ahead;
        logic [3:0] ahead_valid;
        logic [2:0] count;

        for (genvar other = 0; other < 4; other++) begin : g_ahead
            assign ahead[other] = (2'(other) - grant_pointer) < (2'(lane) - grant_pointer);
        end

        assign ahead_valid = lane_valid & ahead;
        assign count = 3'(ahead_valid[0]) + 3'(ahead_valid[1]) + 3'(ahead_valid[2]) + 3'(ahead_valid[3]);

        for (genvar k = 0; k < 4; k++) begin : g_count
            assign place[lane][k] = lane_valid[lane] && (count == 3'(k));
        end
    end

    // The pointer moves to the lane after the last one taken
    always_comb begin
        logic [1:0] lane;
        grant_pointer_next = grant_pointer;
        for (int order = 0; order < 4; order++) begin
            lane = grant_pointer + 2'(order);
            if (lane_valid[lane]) begin
                grant_pointer_next = lane + 2'd1;
            end
        end
    end

    assign occupancy_next = occupancy + 4'(enqueue_count) - 4'(head_valid);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            occupancy <= 4'd0;
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            grant_pointer <= 2'd0;
        end else begin
            occupancy <= occupancy_next;
            write_pointer <= write_pointer + enqueue_count;
            read_pointer <= read_pointer + 3'(head_valid);
            grant_pointer <= grant_pointer_next;
        end
    end

    // The top's credits keep the queue from overflowing
    // The checks start at the first reset, because the state before it is
    // unknown. The flag feeds only the assertion, so synthesis removes it.
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!reset_n) begin
            reset_seen <= 1'b1;
        end
        if (reset_n && reset_seen) begin
            assert (occupancy_next <= 4'd8);
        end
    end

    // Entries
    logic [93:0]  entry_word [8];
    logic [1:0]   entry_pipe [8];
    logic [42:0]  entry_write [8];
    logic [15:0]  entry_seed [8];

    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
        logic [2:0]   distance;
        logic [3:0]   entry_place;
        logic [3:0]   select;
        logic         free_window;
        logic         load;
        logic         entry_clk;
        logic [93:0]  word_next;
        logic [1:0]   pipe_next;
        logic [93:0]  word;
        logic [1:0]   pipe;
        logic [42:0]  write_fields;
        logic [15:0]  seed;

        // entry_place[k] is set when this entry is k places after the write pointer
        assign distance = 3'(entry) - write_pointer;

        for (genvar k = 0; k < 4; k++) begin : g_entry_place
            assign entry_place[k] = (distance == 3'(k));
        end

        for (genvar lane = 0; lane < 4; lane++) begin : g_select
            assign select[lane] = |(place[lane] & entry_place);
        end

        // The gate opens for every free entry among the next four whenever a lane is
        // valid. Its enable then comes from registers and one OR of the late lane
        // valid bits, and a free entry that takes no lane only loads zeros. The
        // oldest entry counts as free in the cycle of its dequeue, since the head
        // register already holds its copy, so a full queue takes a lane then.
        assign free_window = (distance < 3'd4) && (4'(distance) < 4'd8 - occupancy + 4'(head_valid));
        assign load = free_window && (lane_valid != 4'd0);

        always_comb begin
            word_next = '0;
            pipe_next = '0;
            for (int lane = 0; lane < 4; lane++) begin
                if (select[lane]) begin
                    word_next = word_next | lane_word[lane];
                    pipe_next = pipe_next | 2'(lane);
                end
            end
        end

        mfib_clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= word_next;
            pipe <= pipe_next;
            write_fields <= lane0_write;
            seed <= lane_seed;
        end

        assign entry_word[entry] = word;
        assign entry_pipe[entry] = pipe;
        assign entry_write[entry] = write_fields;
        assign entry_seed[entry] = seed;
    end

    // Head register
    logic         refill;
    logic         head_load;
    logic         head_clk;
    logic [2:0]   next_read_pointer;
    logic [3:0]   first;
    logic [93:0]  first_word;
    logic [1:0]   first_pipe;
    logic [93:0]  head_word;
    logic [42:0]  head_write;

    // With two or more entries the next head is already stored, otherwise it is the
    // first lane of this cycle
    assign refill = (occupancy > 4'd1);
    assign head_load = refill || (lane_valid != 4'd0);
    assign next_read_pointer = read_pointer + 3'd1;

    for (genvar lane = 0; lane < 4; lane++) begin : g_first
        assign first[lane] = place[lane][0];
    end

    always_comb begin
        first_word = '0;
        first_pipe = '0;
        for (int lane = 0; lane < 4; lane++) begin
            if (first[lane]) begin
                first_word = first_word | lane_word[lane];
                first_pipe = first_pipe | 2'(lane);
            end
        end
    end

    mfib_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_word <= refill ? entry_word[next_read_pointer] : first_word;
        head_pipe <= refill ? entry_pipe[next_read_pointer] : first_pipe;
        head_write <= refill ? entry_write[next_read_pointer] : lane0_write;
        head_seed <= refill ? entry_seed[next_read_pointer] : lane_seed;
    end

    assign {head_kind, head_interface, head_slot, head_key} = head_word;
    assign {head_check, head_flip_b_enable, head_flip_b_position, head_flip_a_enable, head_flip_a_position, head_rpf_enable, head_entry_valid, head_group, head_way} = head_write;

endmodule
