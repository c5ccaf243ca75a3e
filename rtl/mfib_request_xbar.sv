// Request crossbar: shard credits, round-robin grant and the issue lanes
//
// Each shard queue dequeues one entry in every cycle in which it is not empty, so we
// keep a copy of its occupancy here and know its free credits without a wire back
// from the shard. In each cycle every shard grants up to its free credits among the
// pipes whose head request it owns, in round-robin order, and a grant is the issue.
// The issue registers broadcast four lanes to all shards with per-shard valid bits,
// and with the seed in force in the issue cycle, from which the shards hash the
// bucket.
module mfib_request_xbar (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [3:0]       head_valid,
    input  logic [134:0]     head0_entry,
    input  logic [86:0]      head1_entry,
    input  logic [86:0]      head2_entry,
    input  logic [86:0]      head3_entry,
    input  logic [3:0][2:0]  head_shard,
    input  logic [15:0]      seed,
    output logic [3:0]       pop,

    output logic [7:0][3:0]  lane_valid,
    output logic [139:0]     lane0_data,
    output logic [91:0]      lane1_data,
    output logic [91:0]      lane2_data,
    output logic [91:0]      lane3_data,
    output logic [15:0]      lane_seed
);

    logic [7:0][31:0] pop_table;
    logic [4:0]       issue_slot;
    logic [4:0]       lane_slot;
    logic [3:0][86:0] lane_request;
    logic [47:0]      lane0_write;

    // Grants, their number and the next pointer of one shard for a set of requesting
    // pipes. The pipes are taken from the pointer on, while credits last.
    function automatic logic [8:0] round_robin(logic [1:0] pointer, logic [4:1] credit, logic [3:0] request);
        logic [3:0] granted;
        logic [1:0] after_last;
        logic [1:0] pipe;
        int         count;
        granted = '0;
        after_last = pointer;
        count = 0;
        for (int k = 0; k < 4; k++) begin
            pipe = pointer + 2'(k);
            if (request[pipe] && credit[count + 1]) begin
                granted[pipe] = 1'b1;
                after_last = pipe + 2'd1;
                count++;
            end
        end
        return {3'(count), after_last, granted};
    endfunction

    // Request pattern in which pipe requests together with the other pipes set in
    // others, listed in ascending order
    function automatic logic [3:0] with_pipe(int pipe, logic [2:0] others);
        logic [3:0] pattern;
        int         next;
        next = 0;
        for (int q = 0; q < 4; q++) begin
            if (q == pipe) begin
                pattern[q] = 1'b1;
            end else begin
                pattern[q] = others[next];
                next++;
            end
        end
        return pattern;
    endfunction

    for (genvar s = 0; s < 8; s++) begin : g_shard
        logic [3:0]  occupancy;
        logic [3:0]  next_occupancy;
        logic [3:0]  next_queued;
        logic [4:1]  credit;
        logic [4:1]  next_credit;
        logic [3:0]  request;
        logic [3:0]  table_grant [16];
        logic [1:0]  table_pointer [16];
        logic [4:1]  table_credit [16];
        logic [3:0]  shard_grant;
        logic [1:0]  pointer;
        logic [1:0]  next_pointer;
        logic [3:0]  issued;
        logic [31:0] shard_pops;

        // Occupancy copy, O(t+1) = O(t) - D(t) + G(t-1), and O(t+1) - D(t+1)
        always_comb begin
            next_occupancy = '0;
            for (int p = 0; p < 4; p++) begin
                next_occupancy += 4'(issued[p]);
            end
            if (occupancy != '0) begin
                next_occupancy += occupancy - 4'd1;
            end
            if (next_occupancy != '0) begin
                next_queued = next_occupancy - 4'd1;
            end else begin
                next_queued = '0;
            end
        end

        // Every outcome of the grant, for each pattern of requesting pipes. The
        // patterns come from registers early in the cycle, and the late hash result
        // only selects one. The free credits of the next cycle,
        // F(t+1) = 8 - G(t) - O(t+1) + D(t+1) + D(t+2), are kept as credit[k] = (F >= k).
        // The grants of t + 1 reach the queue in the cycle after the dequeue of
        // t + 2, so they may count on the entry that it frees. With Q = G(t) + O(t+1)
        // - D(t+1), D(t+2) is (Q != 0), and F >= k reduces to Q <= 9 - k.
        always_comb begin
            for (int pattern = 0; pattern < 16; pattern++) begin
                logic [2:0] count;
                {count, table_pointer[pattern], table_grant[pattern]} = round_robin(pointer, credit, 4'(pattern));
                for (int k = 1; k <= 4; k++) begin
                    table_credit[pattern][k] = 4'(count) + next_queued <= 4'(9 - k);
                end
            end
        end

        for (genvar p = 0; p < 4; p++) begin : g_request
            assign request[p] = head_valid[p] && head_shard[p] == 3'(s);
        end

        assign shard_grant = table_grant[request];
        assign next_pointer = table_pointer[request];
        assign next_credit = table_credit[request];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                occupancy <= '0;
                credit <= '1;
                pointer <= '0;
                issued <= '0;
            end else begin
                occupancy <= next_occupancy;
                credit <= next_credit;
                pointer <= next_pointer;
                issued <= shard_grant;
            end
        end

        // Grant of each pipe for each pattern of other pipes on this shard
        always_comb begin
            for (int p = 0; p < 4; p++) begin
                for (int others = 0; others < 8; others++) begin
                    shard_pops[8 * p + others] = table_grant[with_pipe(p, 3'(others))][p];
                end
            end
        end

        assign pop_table[s] = shard_pops;
        assign lane_valid[s] = issued;
    end

    // Pops. A pipe needs only the table of its own target shard, indexed by the other
    // pipes that target the same shard, which is two levels shorter than collecting
    // the grants of all eight shards.
    for (genvar p = 0; p < 4; p++) begin : g_pop
        logic [31:0] candidates;
        logic [2:0]  others;

        for (genvar q = 0; q < 4; q++) begin : g_other
            if (q != p) begin : g_compare
                localparam int INDEX = q < p ? q : q - 1;
                assign others[INDEX] = head_valid[q] && head_shard[q] == head_shard[p];
            end
        end

        assign candidates = pop_table[head_shard[p]];
        assign pop[p] = head_valid[p] && candidates[8 * p + int'(others)];
    end

    // Issue slot, the issue cycle modulo 20
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_slot <= '0;
        end else if (issue_slot == 5'd19) begin
            issue_slot <= '0;
        end else begin
            issue_slot <= issue_slot + 5'd1;
        end
    end

    // Issue registers. They load the heads in every cycle, and lane_valid says which
    // lanes carry a request.
    always_ff @(posedge clk) begin
        lane_slot <= issue_slot;
        lane_request[0] <= head0_entry[86:0];
        lane_request[1] <= head1_entry;
        lane_request[2] <= head2_entry;
        lane_request[3] <= head3_entry;
        lane0_write <= head0_entry[134:87];
        lane_seed <= seed;
    end

    assign lane0_data = {lane0_write, lane_slot, lane_request[0]};
    assign lane1_data = {lane_slot, lane_request[1]};
    assign lane2_data = {lane_slot, lane_request[2]};
    assign lane3_data = {lane_slot, lane_request[3]};

endmodule
