// -----------------------------------------------------------------------------
// aqm_law.sv
// Control-law stages and same-queue forwarding
// -----------------------------------------------------------------------------
module aqm_law #(
  parameter int DEPTH       = 16,
  parameter int INDEX_WIDTH = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   slot_odd,

  // Lookup in stage S, and the queue of the next lookup
  input  logic [11:0]            head_queue,
  input  logic [63:0]            lookup_event,
  input  logic [31:0]            lookup_now,
  input  logic [33:0]            lookup_policy,
  input  logic                   lookup_compute,
  input  logic                   lookup_line_op,
  input  logic [1:0]             lookup_way,
  input  logic [INDEX_WIDTH-1:0] lookup_index,
  input  logic [113:0]           lookup_line,
  input  logic [113:0]           lookup_victim_line,
  output logic                   lookup_retry_pending,
  output logic                   lookup_after_replay,
  output logic [3:0]             busy_ways,

  // Replay in stage S
  input  logic                   replay_valid,
  input  logic [INDEX_WIDTH-1:0] replay_mshr_index,
  input  logic [63:0]            replay_event,
  input  logic [31:0]            replay_now,
  input  logic [33:0]            replay_policy,
  input  logic [113:0]           replay_line,
  output logic                   replay_accept,

  // Stage S register
  output logic [63:0]            stage_event,
  output logic [31:0]            stage_now,
  output logic [33:0]            stage_policy,
  output logic [113:0]           stage_line,

  // Verdict and counter update
  output logic                   verdict_valid,
  output logic [19:0]            verdict_data,
  output logic                   update_valid,
  output logic [7:0]             update_function,
  output logic [1:0]             update_verdict,
  output logic [13:0]            update_length,

  // Way and MSHR line writes
  output logic                   way_write_valid,
  output logic [1:0]             way_write_way,
  output logic [7:0]             way_write_set,
  output logic [127:0]           way_write_line,
  output logic                   line_write_valid,
  output logic [INDEX_WIDTH-1:0] line_write_index,
  output logic [127:0]           line_write_data
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam logic [31:0] INTERVAL_LIMIT = 32'd2097120;
  localparam logic [32:0] AHEAD_SPAN     = {1'b0, INTERVAL_LIMIT};
  localparam logic [31:0] BOUND_STEP     = 32'd16;
  localparam logic [1:0]  VERDICT_PASS   = 2'd0;
  localparam logic [1:0]  VERDICT_MARK   = 2'd1;
  localparam logic [1:0]  VERDICT_DROP   = 2'd2;
  localparam int          STAGES         = 5;

  // A stored time counts as ahead of now only within the largest interval,
  // so every after() test is a window of the time circle. The window is
  // given by the compares against its two ends and whether it wraps past 0.
  function automatic logic in_window(input logic past_low, input logic before_high, input logic wrap);
    return wrap ? (past_low | before_high) : (past_low & before_high);
  endfunction

  function automatic logic [113:0] with_increment(input logic [113:0] line,
                                                  input logic [15:0]  rec_value,
                                                  input logic [31:0]  drop_next_value);
    logic [113:0] result;
    result          = line;
    result[111:96]  = rec_value;
    result[63:32]   = drop_next_value;
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Pipeline registers D, E1, E2, E3, E4 (index 0 to 4)
  // ---------------------------------------------------------------------------
  logic                   pipe_valid      [STAGES];
  logic                   pipe_line_op    [STAGES];
  logic [INDEX_WIDTH-1:0] pipe_index      [STAGES];
  logic [1:0]             pipe_way        [STAGES];
  logic [11:0]            pipe_queue      [STAGES];
  logic [113:0]           pipe_line       [STAGES];
  logic                   pipe_pending    [STAGES];
  logic                   pipe_source     [STAGES];
  logic [31:0]            pipe_bound_low  [STAGES];
  logic                   pipe_bound_wrap [STAGES];

  logic [15:0]            rec_e4;
  logic [31:0]            drop_next_e4;

  // Late update from a source in E4
  logic                   source_ready;
  logic                   resolve         [STAGES-1];
  logic [113:0]           current_line    [STAGES];
  logic                   current_pending [STAGES];

  assign source_ready = pipe_valid[4] & pipe_source[4];

  always_comb begin
    for (int k = 0; k < STAGES - 1; k++) begin
      resolve[k]         = pipe_pending[k] & source_ready & (pipe_queue[k] == pipe_queue[4]);
      current_line[k]    = resolve[k] ? with_increment(pipe_line[k], rec_e4, drop_next_e4) : pipe_line[k];
      current_pending[k] = pipe_pending[k] & ~resolve[k];
    end
    current_line[4]    = pipe_source[4] ? with_increment(pipe_line[4], rec_e4, drop_next_e4) : pipe_line[4];
    current_pending[4] = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Stage S: same-queue ops in flight
  // ---------------------------------------------------------------------------
  // The lookup and the replay each get their own compares. A shared set
  // behind the slot multiplexer would put the replay issue register on the
  // path of the lookup accept, which pops the event FIFO.
  logic [11:0]       lookup_queue;
  logic [11:0]       replay_queue;
  logic [STAGES-1:0] head_match;
  logic [STAGES-1:0] head_select;
  logic [STAGES-1:0] replay_match;
  logic [STAGES-1:0] lookup_blocked;
  logic [STAGES-1:0] replay_blocked;
  logic [STAGES-1:0] lookup_select;
  logic [STAGES-1:0] replay_select;
  logic              replay_retry;

  assign lookup_queue = lookup_event[63:52];
  assign replay_queue = replay_event[63:52];

  // A pending line holds only the lower bound of drop_next. The op can be
  // decided from it while dropping and past the bound, or when the line is
  // below target, because then the op cannot enter dropping. Else it retries.
  // The bound is ahead of now when now lies in the window from bound - I_MAX
  // up to the bound. The low end of the window travels with the line, so
  // that now, which arrives late, meets only two compares.
  logic [31:0] bound [STAGES];

  always_comb begin
    for (int k = 0; k < STAGES; k++) begin
      bound[k]          = pipe_line[k][63:32];
      replay_match[k]   = pipe_valid[k] & (pipe_queue[k] == replay_queue);
      lookup_blocked[k] = current_pending[k] & pipe_line[k][113]
                        & (~pipe_line[k][112]
                           | ~in_window(lookup_now >= pipe_bound_low[k], lookup_now < bound[k], pipe_bound_wrap[k]));
      replay_blocked[k] = current_pending[k] & pipe_line[k][113]
                        & (~pipe_line[k][112]
                           | ~in_window(replay_now >= pipe_bound_low[k], replay_now < bound[k], pipe_bound_wrap[k]));
    end
  end

  // Youngest first, stage D being the youngest. A miss never finds a match,
  // because a queue with ops in flight keeps its way or its MSHR, so the
  // victim line passes unchanged.
  always_comb begin
    for (int k = 0; k < STAGES; k++) begin
      head_select[k]   = head_match[k];
      replay_select[k] = replay_match[k];
      for (int younger = 0; younger < k; younger++) begin
        head_select[k]   = head_select[k] & ~head_match[younger];
        replay_select[k] = replay_select[k] & ~replay_match[younger];
      end
    end
  end

  assign lookup_retry_pending = lookup_policy[33] & |(lookup_select & lookup_blocked);
  assign replay_retry         = replay_policy[33] & |(replay_select & replay_blocked);
  assign replay_accept        = ~slot_odd & replay_valid & ~replay_retry;

  // ---------------------------------------------------------------------------
  // Stage S: op of this slot
  // ---------------------------------------------------------------------------
  logic [63:0]       op_event;
  logic [31:0]       op_now;
  logic [33:0]       op_policy;
  logic [113:0]      op_line;
  logic [STAGES-1:0] forward_select;
  logic              forward_hit;
  logic [113:0]      forward_line;
  logic              forward_pending;
  logic [32:0]       forward_bound_low;

  assign op_event       = slot_odd ? lookup_event : replay_event;
  assign op_now         = slot_odd ? lookup_now : replay_now;
  assign op_policy      = slot_odd ? lookup_policy : replay_policy;
  assign op_line        = slot_odd ? lookup_line : replay_line;
  assign forward_select = slot_odd ? lookup_select : replay_select;

  always_comb begin
    forward_line      = '0;
    forward_pending   = 1'b0;
    forward_bound_low = '0;
    for (int k = 0; k < STAGES; k++) begin
      forward_line      = forward_line | ({114{forward_select[k]}} & current_line[k]);
      forward_pending   = forward_pending | (forward_select[k] & current_pending[k]);
      forward_bound_low = forward_bound_low | ({33{forward_select[k]}} & {pipe_bound_wrap[k], pipe_bound_low[k]});
    end
  end

  assign forward_hit = |forward_select;

  // The victim line is zero unless the lookup misses, and a miss never has
  // a forwarding match.
  logic victim_merge;

  assign victim_merge = slot_odd & ~|lookup_select;

  // Stage D terms that need no context line. The event FIFO has put the
  // sojourn in place of the timestamp.
  logic [31:0] op_sojourn;
  logic [15:0] op_interval;
  logic [31:0] op_bound;
  logic [32:0] op_ahead_high;
  logic [23:0] op_recent_low;

  assign op_sojourn    = op_event[31:0];
  assign op_interval   = op_policy[31:16];
  assign op_bound      = op_now + BOUND_STEP;
  assign op_ahead_high = {1'b0, op_now} + AHEAD_SPAN;
  assign op_recent_low = {1'b0, op_now[31:9]} - {8'd0, op_interval};

  // ---------------------------------------------------------------------------
  // Stage S register
  // ---------------------------------------------------------------------------
  logic                   s_valid;
  logic                   s_line_op;
  logic [INDEX_WIDTH-1:0] s_index;
  logic [1:0]             s_way;
  logic [63:0]            s_event;
  logic [31:0]            s_now;
  logic [33:0]            s_policy;
  logic [113:0]           s_line;
  logic                   s_pending;
  logic                   s_below_target;
  logic [31:0]            s_first_above_new;
  logic [31:0]            s_bound;
  logic [32:0]            s_bound_low;
  logic [32:0]            s_inherited_bound_low;
  logic [31:0]            s_ahead_high;
  logic                   s_ahead_wrap;
  logic [31:0]            s_recent_low;
  logic                   s_recent_wrap;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= slot_odd ? lookup_compute : replay_accept;
    end
  end

  always_ff @(posedge clk) begin
    s_line_op             <= slot_odd ? lookup_line_op : 1'b1;
    s_index               <= slot_odd ? lookup_index : replay_mshr_index;
    s_way                 <= lookup_way;
    s_event               <= op_event;
    s_now                 <= op_now;
    s_policy              <= op_policy;
    s_line                <= (forward_hit ? forward_line : op_line) | ({114{victim_merge}} & lookup_victim_line);
    s_pending             <= forward_pending;
    s_inherited_bound_low <= forward_bound_low;
    s_below_target        <= op_sojourn[31] | (op_sojourn < {16'd0, op_policy[15:0]});
    s_first_above_new     <= op_now + {11'd0, op_interval, 5'd0};
    s_bound               <= op_bound;
    s_bound_low           <= {1'b0, op_bound} - AHEAD_SPAN;
    s_ahead_high          <= op_ahead_high[31:0];
    s_ahead_wrap          <= op_ahead_high[32];
    s_recent_low          <= {op_recent_low[22:0], op_now[8:0]};
    s_recent_wrap         <= op_recent_low[23] | op_ahead_high[32];
  end

  assign lookup_after_replay = s_valid & (s_event[63:52] == lookup_queue);

  // Victim exclusion for the lookup. The hit ops that the lookup meets in
  // D, E2 and E4 are in S, E1 and E3 in the cycle before the lookup edge.
  logic [7:0] head_set;
  logic [3:0] busy_ways_next;

  assign head_set = head_queue[7:0];

  always_comb begin
    busy_ways_next = 4'b0000;
    if (s_valid & ~s_line_op & (s_event[59:52] == head_set)) begin
      busy_ways_next[s_way] = 1'b1;
    end
    for (int k = 1; k < STAGES - 1; k += 2) begin
      if (pipe_valid[k] & ~pipe_line_op[k] & (pipe_queue[k][7:0] == head_set)) begin
        busy_ways_next[pipe_way[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_odd) begin
      busy_ways <= busy_ways_next;
    end
  end

  // The ops that the next lookup meets in D to E4 are now in S to E3, so its
  // queue compares are made in the cycle before the lookup edge.
  always_comb begin
    head_match[0] = s_valid & (s_event[63:52] == head_queue);
    for (int k = 1; k < STAGES; k++) begin
      head_match[k] = pipe_valid[k-1] & (pipe_queue[k-1] == head_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_odd) begin
      lookup_select <= head_select;
    end
  end

  assign stage_event  = s_event;
  assign stage_now    = s_now;
  assign stage_policy = s_policy;
  assign stage_line   = s_line;

  // ---------------------------------------------------------------------------
  // Stage D: law decision
  // ---------------------------------------------------------------------------
  logic [11:0]  s_queue;
  logic [15:0]  interval;
  logic         ecn_enable;
  logic         law_enable;
  logic [31:0]  first_above;
  logic [31:0]  drop_next;
  logic [15:0]  count;
  logic [15:0]  last_count;
  logic [15:0]  rec_inv_sqrt;
  logic         dropping;
  logic         above;

  assign s_queue      = s_event[63:52];
  assign interval     = s_policy[31:16];
  assign ecn_enable   = s_policy[32];
  assign law_enable   = s_policy[33];
  assign first_above  = s_line[31:0];
  assign drop_next    = s_line[63:32];
  assign count        = s_line[79:64];
  assign last_count   = s_line[95:80];
  assign rec_inv_sqrt = s_line[111:96];
  assign dropping     = s_line[112];
  assign above        = s_line[113];

  // Late update of the S register
  logic         s_resolve;
  logic [113:0] s_current_line;
  logic         s_current_pending;

  assign s_resolve         = s_pending & source_ready & (s_queue == pipe_queue[4]);
  assign s_current_line    = s_resolve ? with_increment(s_line, rec_e4, drop_next_e4) : s_line;
  assign s_current_pending = s_pending & ~s_resolve;

  // Time windows prepared in S. Ahead of now is the window after now up to
  // now + I_MAX, and recent widens it down to 16 intervals before now.
  logic        first_above_passed;
  logic        drop_next_ahead;
  logic        drop_next_near;
  logic        recent;
  logic [15:0] delta;
  logic [15:0] count_incremented;

  assign drop_next_near     = drop_next <= s_ahead_high;
  assign first_above_passed = ~in_window(first_above > s_now, first_above <= s_ahead_high, s_ahead_wrap);
  assign drop_next_ahead    = in_window(drop_next > s_now, drop_next_near, s_ahead_wrap);
  assign recent             = in_window(drop_next > s_recent_low, drop_next_near, s_recent_wrap);
  assign delta              = count - last_count;
  assign count_incremented  = (count == 16'hffff) ? count : count + 16'd1;

  // Above-target tracking and drop state
  logic        ok_to_drop;
  logic [31:0] first_above_next;
  logic        drop_in_dropping;
  logic        drop_on_entry;
  logic        drop;
  logic        reuse_count;
  logic        newton_next;
  logic [15:0] count_next;
  logic [15:0] last_count_next;
  logic [15:0] rec_next;
  logic [31:0] drop_next_next;

  assign ok_to_drop       = ~s_below_target & above & first_above_passed;
  assign first_above_next = (~s_below_target & ~above) ? s_first_above_new : first_above;

  assign drop_in_dropping = dropping & ok_to_drop & ~drop_next_ahead;
  assign drop_on_entry    = ~dropping & ok_to_drop;
  assign drop             = law_enable & (drop_in_dropping | drop_on_entry);
  assign reuse_count      = drop_on_entry & (delta > 16'd1) & recent;
  assign newton_next      = drop_in_dropping | reuse_count;

  always_comb begin
    if (drop_in_dropping) begin
      count_next = count_incremented;
    end else if (reuse_count) begin
      count_next = delta;
    end else if (drop_on_entry) begin
      count_next = 16'd1;
    end else begin
      count_next = count;
    end
  end

  assign last_count_next = drop_on_entry ? count_next : last_count;
  assign rec_next        = drop ? (newton_next ? rec_inv_sqrt : 16'hffff) : s_current_line[111:96];
  assign drop_next_next  = drop ? s_bound : s_current_line[63:32];

  // New line, unchanged while the law is disabled
  logic [113:0] d_line_next;

  always_comb begin
    d_line_next = s_current_line;
    if (law_enable) begin
      d_line_next[31:0]   = first_above_next;
      d_line_next[63:32]  = drop_next_next;
      d_line_next[79:64]  = count_next;
      d_line_next[95:80]  = last_count_next;
      d_line_next[111:96] = rec_next;
      d_line_next[112]    = ok_to_drop;
      d_line_next[113]    = ~s_below_target;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage D register and increment inputs
  // ---------------------------------------------------------------------------
  logic [5:0]  d_tag;
  logic [13:0] d_length;
  logic [1:0]  d_verdict;
  logic [31:0] d_now;
  logic [15:0] d_interval;
  logic        d_newton;

  always_ff @(posedge clk) begin
    d_tag      <= s_event[51:46];
    d_length   <= s_event[45:32];
    d_verdict  <= ~drop ? VERDICT_PASS : (ecn_enable ? VERDICT_MARK : VERDICT_DROP);
    d_now      <= s_now;
    d_interval <= interval;
    d_newton   <= newton_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int k = 0; k < STAGES; k++) begin
        pipe_valid[k] <= 1'b0;
      end
    end else begin
      pipe_valid[0] <= s_valid;
      for (int k = 1; k < STAGES; k++) begin
        pipe_valid[k] <= pipe_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_line_op[0]    <= s_line_op;
    pipe_index[0]      <= s_index;
    pipe_way[0]        <= s_way;
    pipe_queue[0]      <= s_queue;
    pipe_line[0]       <= d_line_next;
    pipe_pending[0]    <= drop | s_current_pending;
    pipe_source[0]     <= drop;
    // An op that met a pending line never drops, else it would have retried,
    // so the pending flag of S picks the bound without waiting for drop.
    pipe_bound_low[0]  <= s_pending ? s_inherited_bound_low[31:0] : s_bound_low[31:0];
    pipe_bound_wrap[0] <= s_pending ? s_inherited_bound_low[32] : s_bound_low[32];
    for (int k = 1; k < STAGES; k++) begin
      pipe_line_op[k]    <= pipe_line_op[k-1];
      pipe_index[k]      <= pipe_index[k-1];
      pipe_way[k]        <= pipe_way[k-1];
      pipe_queue[k]      <= pipe_queue[k-1];
      pipe_line[k]       <= current_line[k-1];
      pipe_pending[k]    <= current_pending[k-1];
      pipe_source[k]     <= pipe_source[k-1];
      pipe_bound_low[k]  <= pipe_bound_low[k-1];
      pipe_bound_wrap[k] <= pipe_bound_wrap[k-1];
    end
  end

  // Verdict and counter update, one cycle after D
  assign verdict_valid   = pipe_valid[0];
  assign verdict_data    = {pipe_queue[0], d_tag, d_verdict};
  assign update_valid    = pipe_valid[0];
  assign update_function = pipe_queue[0][11:4];
  assign update_verdict  = d_verdict;
  assign update_length   = d_length;

  // ---------------------------------------------------------------------------
  // Increment stages E1 to E4
  // ---------------------------------------------------------------------------
  aqm_law_increment u_increment (
    .clk           (clk),
    .newton_enable (d_newton),
    .rec_in        (pipe_line[0][111:96]),
    .count         (pipe_line[0][79:64]),
    .interval      (d_interval),
    .now           (d_now),
    /* verilator lint_off PINCONNECTEMPTY */
    .rec_e3        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rec_e4        (rec_e4),
    .drop_next_e4  (drop_next_e4)
  );

  // ---------------------------------------------------------------------------
  // Writes from E4
  // ---------------------------------------------------------------------------
  assign way_write_valid  = pipe_valid[4] & ~pipe_line_op[4];
  assign way_write_way    = pipe_way[4];
  assign way_write_set    = pipe_queue[4][7:0];
  assign way_write_line   = {14'd0, current_line[4]};
  assign line_write_valid = pipe_valid[4] & pipe_line_op[4];
  assign line_write_index = pipe_index[4];
  assign line_write_data  = {14'd0, current_line[4]};

endmodule
