// -----------------------------------------------------------------------------
// aqm_miss.sv
// Miss engine with MSHR table, fills and retirement
// -----------------------------------------------------------------------------
module aqm_miss #(
    parameter int DEPTH       = 16,
    parameter int INDEX_WIDTH = $clog2(DEPTH)
) (
    input  logic                   clk,
    input  logic                   reset_n,
    input  logic                   slot_odd,
    input  logic                   test_mode,

    // context memory
    output logic                   cm_req_valid,
    input  logic                   cm_req_ready,
    output logic                   cm_req_write,
    output logic [11:0]            cm_req_queue,
    output logic [127:0]           cm_req_data,
    input  logic                   cm_rsp_valid,
    output logic                   cm_rsp_ready,
    input  logic [11:0]            cm_rsp_queue,
    input  logic [127:0]           cm_rsp_data,

    // S-stage query, compared against the next lookup's queue
    input  logic [11:0]            next_queue,
    output logic                   query_mshr_hit,
    output logic [INDEX_WIDTH-1:0] query_mshr_index,
    output logic                   query_filled,
    output logic                   query_retiring,
    output logic                   query_queue_parked,
    output logic [127:0]           query_line,
    output logic [3:0]             query_way_held,
    output logic                   can_allocate,
    output logic                   can_park,

    // S-stage command
    input  logic                   command_valid,
    input  logic                   command_allocate,
    input  logic [INDEX_WIDTH-1:0] command_mshr_index,
    input  logic [11:0]            command_queue,
    input  logic [1:0]             command_way,
    input  logic                   command_victim_valid,
    input  logic [11:0]            command_victim_queue,
    input  logic [127:0]           command_victim_line,
    input  logic [63:0]            command_event,
    input  logic [31:0]            command_now,
    input  logic [33:0]            command_policy,
    input  logic                   line_hit_valid,
    input  logic [INDEX_WIDTH-1:0] line_hit_index,

    // replay
    output logic                   replay_valid,
    output logic [INDEX_WIDTH-1:0] replay_mshr_index,
    output logic [63:0]            replay_event,
    output logic [31:0]            replay_now,
    output logic [33:0]            replay_policy,
    output logic [127:0]           replay_line,
    input  logic                   replay_accept,

    // pipeline line writes
    input  logic                   line_write_valid,
    input  logic [INDEX_WIDTH-1:0] line_write_index,
    input  logic [127:0]           line_write_data,

    // retirement
    output logic                   retire_valid,
    output logic [7:0]             retire_set,
    output logic [1:0]             retire_way,
    output logic [127:0]           retire_line,
    input  logic                   retire_grant
);

    // Four write-backs, one per line buffer, each followed by its fill read.
    localparam int REQUEST_DEPTH = 8;
    localparam int LINE_BUFFERS  = 4;

    // An op is counted from its accept edge to its line write five edges
    // later, which bounds the count on one MSHR at five.
    localparam int INFLIGHT_WIDTH = 3;

    // =========================================================================
    // MSHR state
    // =========================================================================
    logic [DEPTH-1:0]          mshr_valid;
    logic [DEPTH-1:0]          mshr_valid_next;
    logic [DEPTH-1:0]          mshr_filled;
    logic [DEPTH-1:0]          mshr_parked;
    logic [11:0]               mshr_queue [DEPTH];
    logic [7:0]                mshr_set   [DEPTH];
    logic [3:0]                mshr_tag   [DEPTH];
    logic [1:0]                mshr_way   [DEPTH];
    logic [127:0]              mshr_line  [DEPTH];
    logic [INFLIGHT_WIDTH-1:0] mshr_inflight [DEPTH];

    // =========================================================================
    // Commands
    // =========================================================================
    logic                   allocate;
    logic [DEPTH-1:0]       mshr_free;
    logic [DEPTH-1:0]       mshr_allocate;
    logic [INDEX_WIDTH-1:0] allocate_index;
    logic [INDEX_WIDTH-1:0] insert_mshr_index;
    logic [DEPTH-1:0]       line_hit_select;

    assign allocate      = command_valid && command_allocate;
    assign mshr_free     = ~mshr_valid & (mshr_valid + DEPTH'(1));
    assign mshr_allocate = allocate ? mshr_free : '0;

    always_comb begin
        allocate_index = '0;
        for (int m = 0; m < DEPTH; m++)
            if (mshr_free[m])
                allocate_index = allocate_index | INDEX_WIDTH'(m);
    end

    assign insert_mshr_index = command_allocate ? allocate_index : command_mshr_index;
    assign line_hit_select   = line_hit_valid ? DEPTH'(1) << line_hit_index : '0;

    // =========================================================================
    // Response intake
    // =========================================================================
    logic         response_ready;
    logic         response_valid;
    logic [11:0]  response_queue;
    logic [127:0] response_data;
    logic [DEPTH-1:0] fill_match;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            response_ready <= 1'b0;
            response_valid <= 1'b0;
        end else begin
            response_ready <= 1'b1;
            response_valid <= cm_rsp_valid && response_ready;
        end
    end

    // Every response is taken and the port registers load on every edge.
    always_ff @(posedge clk) begin
        response_queue <= cm_rsp_queue;
        response_data  <= cm_rsp_data;
    end

    assign cm_rsp_ready = response_ready & reset_n;

    // A response that finds no MSHR waiting for its fill is dropped here. No
    // MSHR exists during the post-reset sweep, and a fill requested before the
    // reset is dropped by the same rule.
    always_comb
        for (int m = 0; m < DEPTH; m++)
            fill_match[m] = response_valid && mshr_valid[m] && !mshr_filled[m]
                         && mshr_queue[m] == response_queue;

    // =========================================================================
    // MSHR lines and fields
    // =========================================================================
    logic [DEPTH-1:0] line_write_select;

    assign line_write_select = line_write_valid ? DEPTH'(1) << line_write_index : '0;

    for (genvar m = 0; m < DEPTH; m++) begin : g_mshr
        logic         line_clock;
        logic         field_clock;
        logic [127:0] line_q;
        logic [11:0]  queue_q;
        logic [1:0]   way_q;

        // A fill goes only to an MSHR that is not filled and a line write only
        // to one that is. The filled bit selects the data, which keeps the
        // queue compare off the 128 selects.
        aqm_clock_gate u_line_gate (
            .clk         (clk),
            .enable      (fill_match[m] | line_write_select[m]),
            .test_enable (test_mode),
            .gated_clk   (line_clock)
        );

        always_ff @(posedge line_clock)
            line_q <= mshr_filled[m] ? line_write_data : response_data;

        aqm_clock_gate u_field_gate (
            .clk         (clk),
            .enable      (mshr_allocate[m]),
            .test_enable (test_mode),
            .gated_clk   (field_clock)
        );

        always_ff @(posedge field_clock) begin
            queue_q <= command_queue;
            way_q   <= command_way;
        end

        assign mshr_line[m]  = line_q;
        assign mshr_queue[m] = queue_q;
        assign mshr_set[m]   = queue_q[7:0];
        assign mshr_tag[m]   = queue_q[11:8];
        assign mshr_way[m]   = way_q;
    end

    // =========================================================================
    // Ops in flight
    // =========================================================================
    logic [DEPTH-1:0] replay_mshr_select;
    logic [DEPTH-1:0] inflight_up;

    assign inflight_up = (replay_accept ? replay_mshr_select : '0) | line_hit_select;

    always_ff @(posedge clk) begin
        for (int m = 0; m < DEPTH; m++) begin
            if (!reset_n)
                mshr_inflight[m] <= '0;
            else if (inflight_up[m] && !line_write_select[m])
                mshr_inflight[m] <= mshr_inflight[m] + INFLIGHT_WIDTH'(1);
            else if (!inflight_up[m] && line_write_select[m])
                mshr_inflight[m] <= mshr_inflight[m] - INFLIGHT_WIDTH'(1);
        end
    end

    // =========================================================================
    // Retirement
    // =========================================================================
    logic [DEPTH-1:0] retire_candidate;
    logic [DEPTH-1:0] candidate_q;
    logic [DEPTH-1:0] retire_open;
    logic [DEPTH-1:0] retire_choice;
    logic [DEPTH-1:0] retire_select;
    logic [DEPTH-1:0] retire_free;
    logic [7:0]       choice_set;
    logic [1:0]       choice_way;

    always_comb
        for (int m = 0; m < DEPTH; m++)
            retire_candidate[m] = mshr_valid[m] && mshr_filled[m] && !mshr_parked[m]
                               && mshr_inflight[m] == '0
                               && !(retire_valid && retire_select[m]);

    // Candidates are registered and one is chosen on the next even edge, which
    // keeps the choice off the candidate logic. Accepts, parks and line-hit
    // counts all take effect on even edges, and nothing on the odd edge between
    // can take an MSHR out of candidacy. A park needs no term of its own
    // because its queue still holds an entry, or has a replay counted in
    // flight, when the candidates are taken.
    always_ff @(posedge clk) begin
        if (!reset_n)
            candidate_q <= '0;
        else
            candidate_q <= retire_candidate;
    end

    // A line hit sent in this cycle is not yet counted in flight
    assign retire_open = candidate_q & ~line_hit_select;

    always_comb begin
        retire_choice = retire_open & (~retire_open + DEPTH'(1));
        choice_set    = '0;
        choice_way    = '0;
        for (int m = 0; m < DEPTH; m++) begin
            if (retire_choice[m]) begin
                choice_set = choice_set | mshr_set[m];
                choice_way = choice_way | mshr_way[m];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            retire_valid  <= 1'b0;
            retire_select <= '0;
        end else if (retire_valid) begin
            if (retire_grant)
                retire_valid <= 1'b0;
        end else if (!slot_odd && |retire_open) begin
            retire_valid  <= 1'b1;
            retire_select <= retire_choice;
        end
    end

    always_ff @(posedge clk) begin
        if (!retire_valid && !slot_odd) begin
            retire_set <= choice_set;
            retire_way <= choice_way;
        end
    end

    assign retire_free = (retire_valid && retire_grant) ? retire_select : '0;

    // =========================================================================
    // MSHR valid and filled
    // =========================================================================
    assign mshr_valid_next = (mshr_valid | mshr_allocate) & ~retire_free;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            mshr_valid  <= '0;
            mshr_filled <= '0;
        end else begin
            mshr_valid  <= mshr_valid_next;
            mshr_filled <= (mshr_filled & ~mshr_allocate) | fill_match;
        end
    end

    // =========================================================================
    // S-stage query
    // =========================================================================
    // The compares take the queue at the head of the event FIFO in the cycle
    // before the lookup edge and are registered at that edge. They are made
    // against the MSHR state after the edge, which takes in an allocation
    // landing there. No MSHR is freed on an even edge.
    logic [7:0]       next_set;
    logic [3:0]       next_tag;
    logic             command_set_match;
    logic             command_tag_match;
    logic [DEPTH-1:0] next_set_match;
    logic [DEPTH-1:0] next_match;
    logic [3:0]       next_way_held;
    logic [DEPTH-1:0] query_match;

    assign next_set          = next_queue[7:0];
    assign next_tag          = next_queue[11:8];
    assign command_set_match = command_queue[7:0] == next_set;
    assign command_tag_match = command_queue[11:8] == next_tag;

    always_comb begin
        next_way_held = '0;
        for (int m = 0; m < DEPTH; m++) begin
            if (mshr_allocate[m]) begin
                next_set_match[m] = command_set_match;
                next_match[m]     = command_set_match && command_tag_match;
                if (command_set_match)
                    next_way_held = next_way_held | 4'(4'b0001 << command_way);
            end else begin
                next_set_match[m] = mshr_valid_next[m] && mshr_set[m] == next_set;
                next_match[m]     = next_set_match[m] && mshr_tag[m] == next_tag;
                if (next_set_match[m])
                    next_way_held = next_way_held | 4'(4'b0001 << mshr_way[m]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!slot_odd) begin
            query_match    <= next_match;
            query_mshr_hit <= |next_match;
            query_way_held <= next_way_held;
        end
    end

    always_comb begin
        query_mshr_index = '0;
        query_line       = '0;
        for (int m = 0; m < DEPTH; m++) begin
            if (query_match[m]) begin
                query_mshr_index = query_mshr_index | INDEX_WIDTH'(m);
                query_line       = query_line | mshr_line[m];
            end
        end
    end

    assign query_filled       = |(query_match & mshr_filled);
    assign query_retiring     = retire_valid && |(query_match & retire_select);
    assign query_queue_parked = |(query_match & mshr_parked);

    // =========================================================================
    // Replay and retirement line
    // =========================================================================
    // Replays read the line in even-edge cycles and retirement reads it in
    // odd-edge cycles. One multiplexer serves both outputs.
    logic [DEPTH-1:0] shared_select;
    logic [127:0]     shared_line;

    assign shared_select = slot_odd ? retire_select : replay_mshr_select;

    always_comb begin
        shared_line = '0;
        for (int m = 0; m < DEPTH; m++)
            if (shared_select[m])
                shared_line = shared_line | mshr_line[m];
    end

    assign replay_line = shared_line;
    assign retire_line = shared_line;

    // =========================================================================
    // Resource flags
    // =========================================================================
    logic event_room_next;
    logic request_room_next;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            can_allocate <= 1'b0;
            can_park     <= 1'b0;
        end else begin
            can_allocate <= event_room_next && request_room_next && !(&mshr_valid_next);
            can_park     <= event_room_next;
        end
    end

    // =========================================================================
    // Pending-event buffer
    // =========================================================================
    aqm_miss_event_buffer #(
        .DEPTH       (DEPTH),
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_event_buffer (
        .clk                (clk),
        .reset_n            (reset_n),
        .slot_odd           (slot_odd),
        .test_mode          (test_mode),
        .insert_valid       (command_valid),
        .insert_mshr_index  (insert_mshr_index),
        .insert_event       (command_event),
        .insert_now         (command_now),
        .insert_policy      (command_policy),
        .room_next          (event_room_next),
        .mshr_filled        (mshr_filled),
        .mshr_parked        (mshr_parked),
        .replay_valid       (replay_valid),
        .replay_mshr_index  (replay_mshr_index),
        .replay_mshr_select (replay_mshr_select),
        .replay_event       (replay_event),
        .replay_now         (replay_now),
        .replay_policy      (replay_policy),
        .replay_accept      (replay_accept)
    );

    // =========================================================================
    // Request queue
    // =========================================================================
    aqm_miss_request_queue #(
        .DEPTH   (REQUEST_DEPTH),
        .BUFFERS (LINE_BUFFERS)
    ) u_request_queue (
        .clk               (clk),
        .reset_n           (reset_n),
        .test_mode         (test_mode),
        .push_valid        (allocate),
        .push_victim_valid (command_victim_valid),
        .push_victim_queue (command_victim_queue),
        .push_victim_line  (command_victim_line),
        .push_fill_queue   (command_queue),
        .room_next         (request_room_next),
        .cm_req_valid      (cm_req_valid),
        .cm_req_ready      (cm_req_ready),
        .cm_req_write      (cm_req_write),
        .cm_req_queue      (cm_req_queue),
        .cm_req_data       (cm_req_data)
    );

endmodule
