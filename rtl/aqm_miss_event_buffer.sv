// -----------------------------------------------------------------------------
// aqm_miss_event_buffer.sv
// Pending-event buffer and replay issue
// -----------------------------------------------------------------------------
module aqm_miss_event_buffer #(
    parameter int DEPTH       = 16,
    parameter int INDEX_WIDTH = $clog2(DEPTH)
) (
    input  logic                   clk,
    input  logic                   reset_n,
    input  logic                   slot_odd,
    input  logic                   test_mode,

    input  logic                   insert_valid,
    input  logic [INDEX_WIDTH-1:0] insert_mshr_index,
    input  logic [63:0]            insert_event,
    input  logic [31:0]            insert_now,
    input  logic [33:0]            insert_policy,
    output logic                   room_next,

    input  logic [DEPTH-1:0]       mshr_filled,
    output logic [DEPTH-1:0]       mshr_parked,

    output logic                   replay_valid,
    output logic [INDEX_WIDTH-1:0] replay_mshr_index,
    output logic [DEPTH-1:0]       replay_mshr_select,
    output logic [63:0]            replay_event,
    output logic [31:0]            replay_now,
    output logic [33:0]            replay_policy,
    input  logic                   replay_accept
);

    localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

    // Bit of the age order for entries i < j
    function automatic int pair(input int i, input int j);
        return i * DEPTH - (i * (i + 1)) / 2 + j - i - 1;
    endfunction

    // =========================================================================
    // Occupancy
    // =========================================================================
    logic [DEPTH-1:0] entry_valid;
    logic [DEPTH-1:0] entry_free;
    logic [DEPTH-1:0] entry_insert;
    logic [DEPTH-1:0] entry_remove;
    logic [DEPTH-1:0] entry_valid_next;
    logic [DEPTH-1:0] issued;

    assign entry_free       = ~entry_valid & (entry_valid + DEPTH'(1));
    assign entry_insert     = insert_valid ? entry_free : '0;
    assign entry_remove     = replay_accept ? issued : '0;
    assign entry_valid_next = (entry_valid | entry_insert) & ~entry_remove;
    assign room_next        = !(&entry_valid_next);

    always_ff @(posedge clk) begin
        if (!reset_n)
            entry_valid <= '0;
        else
            entry_valid <= entry_valid_next;
    end

    // =========================================================================
    // Entry storage
    // =========================================================================
    logic [63:0]            entry_event [DEPTH];
    logic [31:0]            entry_now   [DEPTH];
    logic [33:0]            entry_policy[DEPTH];
    logic [INDEX_WIDTH-1:0] entry_mshr  [DEPTH];
    logic [DEPTH-1:0]       entry_mshr_select [DEPTH];

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic                   entry_clock;
        logic [63:0]            event_q;
        logic [31:0]            now_q;
        logic [33:0]            policy_q;
        logic [INDEX_WIDTH-1:0] mshr_q;

        aqm_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_insert[e]),
            .test_enable (test_mode),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            event_q  <= insert_event;
            now_q    <= insert_now;
            policy_q <= insert_policy;
            mshr_q   <= insert_mshr_index;
        end

        assign entry_event[e]       = event_q;
        assign entry_now[e]         = now_q;
        assign entry_policy[e]      = policy_q;
        assign entry_mshr[e]        = mshr_q;
        assign entry_mshr_select[e] = DEPTH'(1) << mshr_q;
    end

    // Entries of one queue always share its MSHR
    always_comb begin
        mshr_parked = '0;
        for (int e = 0; e < DEPTH; e++)
            if (entry_valid[e])
                mshr_parked = mshr_parked | entry_mshr_select[e];
    end

    // =========================================================================
    // Age order
    // =========================================================================
    logic [PAIRS-1:0] pair_order;
    logic [DEPTH-1:0] entry_older [DEPTH];

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            for (int j = 0; j < DEPTH; j++) begin
                if (i < j && entry_insert[j])
                    pair_order[pair(i, j)] <= 1'b0;
                else if (i < j && entry_insert[i])
                    pair_order[pair(i, j)] <= 1'b1;
            end
        end
    end

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            for (int j = 0; j < DEPTH; j++) begin
                if (i < j)
                    entry_older[i][j] = pair_order[pair(i, j)];
                else if (i > j)
                    entry_older[i][j] = !pair_order[pair(j, i)];
                else
                    entry_older[i][j] = 1'b0;
            end
        end
    end

    // =========================================================================
    // Replay choice
    // =========================================================================
    // The oldest entry with a filled MSHR is also the oldest entry of its own
    // queue, because older entries of that queue wait on the same MSHR.
    logic [DEPTH-1:0]       entry_ready;
    logic [DEPTH-1:0]       replay_select;
    logic [INDEX_WIDTH-1:0] select_mshr;
    logic [DEPTH-1:0]       select_mshr_onehot;

    always_comb begin
        for (int e = 0; e < DEPTH; e++)
            entry_ready[e] = entry_valid[e] && |(entry_mshr_select[e] & mshr_filled);
        for (int e = 0; e < DEPTH; e++)
            replay_select[e] = entry_ready[e] && !(|(entry_ready & entry_older[e]));
    end

    always_comb begin
        select_mshr        = '0;
        select_mshr_onehot = '0;
        for (int e = 0; e < DEPTH; e++) begin
            if (replay_select[e]) begin
                select_mshr        = select_mshr | entry_mshr[e];
                select_mshr_onehot = select_mshr_onehot | entry_mshr_select[e];
            end
        end
    end

    // =========================================================================
    // Replay issue
    // =========================================================================
    // replay_accept comes in the S cycle after the odd edge, so an entry has
    // always left the buffer before the next choice is made.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            replay_valid <= 1'b0;
            issued       <= '0;
        end else if (slot_odd) begin
            replay_valid <= |replay_select;
            issued       <= replay_select;
        end else begin
            replay_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (slot_odd) begin
            replay_mshr_index  <= select_mshr;
            replay_mshr_select <= select_mshr_onehot;
        end
    end

    // Issued entry contents
    always_comb begin
        replay_event  = '0;
        replay_now    = '0;
        replay_policy = '0;
        for (int e = 0; e < DEPTH; e++) begin
            if (issued[e]) begin
                replay_event  = replay_event | entry_event[e];
                replay_now    = replay_now | entry_now[e];
                replay_policy = replay_policy | entry_policy[e];
            end
        end
    end

endmodule
