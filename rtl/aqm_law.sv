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

  // Lookup in stage S
  input  logic [63:0]            lookup_event,
  input  logic [31:0]            lookup_now,
  input  logic [33:0]            lookup_policy,
  input  logic                   lookup_compute,
  input  logic                   lookup_line_op,
  input  logic [1:0]             lookup_way,
  input  logic [INDEX_WIDTH-1:0] lookup_index,
  input  logic [113:0]           lookup_line,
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
  localparam logic [31:0] BOUND_STEP     = 32'd16;
  localparam logic [1:0]  VERDICT_PASS   = 2'd0;
  localparam logic [1:0]  VERDICT_MARK   = 2'd1;
  localparam logic [1:0]  VERDICT_DROP   = 2'd2;
  localparam int          STAGES         = 5;

  // A stored time counts as ahead of now only within the largest interval
  function automatic logic is_ahead(input logic [31:0] time_value, input logic [31:0] now_value);
    logic [31:0] distance;
    distance = time_value - now_value;
    return (distance != 32'd0) && (distance <= INTERVAL_LIMIT);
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
  logic                   pipe_valid   [STAGES];
  logic                   pipe_line_op [STAGES];
  logic [INDEX_WIDTH-1:0] pipe_index   [STAGES];
  logic [1:0]             pipe_way     [STAGES];
  logic [11:0]            pipe_queue   [STAGES];
  logic [113:0]           pipe_line    [STAGES];
  logic                   pipe_pending [STAGES];
  logic                   pipe_source  [STAGES];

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
  // Stage S: op of this slot
  // ---------------------------------------------------------------------------
  logic [63:0]  op_event;
  logic [31:0]  op_now;
  logic         op_law_enable;
  logic [11:0]  op_queue;
  logic [113:0] op_line;

  assign op_event      = slot_odd ? lookup_event : replay_event;
  assign op_now        = slot_odd ? lookup_now : replay_now;
  assign op_law_enable = slot_odd ? lookup_policy[33] : replay_policy[33];
  assign op_queue      = op_event[63:52];
  assign op_line       = slot_odd ? lookup_line : replay_line;

  // Youngest in-flight op of the same queue. A miss never finds one, because
  // a queue with ops in flight keeps its way or its MSHR, so the victim line
  // passes unchanged.
  logic         forward_match [STAGES];
  logic         forward_hit;
  logic [113:0] forward_line;
  logic         forward_pending;

  always_comb begin
    forward_hit     = 1'b0;
    forward_line    = '0;
    forward_pending = 1'b0;
    for (int k = STAGES - 1; k >= 0; k--) begin
      forward_match[k] = pipe_valid[k] & (pipe_queue[k] == op_queue);
      if (forward_match[k]) begin
        forward_hit     = 1'b1;
        forward_line    = current_line[k];
        forward_pending = current_pending[k];
      end
    end
  end

  // A pending line holds only the lower bound of drop_next. The op can be
  // decided from it only while dropping and past the bound, else it retries.
  logic retry_pending;

  assign retry_pending = forward_hit & forward_pending & op_law_enable
                       & (~forward_line[112] | ~is_ahead(forward_line[63:32], op_now));

  assign lookup_retry_pending = retry_pending;
  assign replay_accept        = ~slot_odd & replay_valid & ~retry_pending;

  // Victim exclusion and line-hit ordering for the lookup
  logic [7:0] lookup_set;

  assign lookup_set = lookup_event[59:52];

  always_comb begin
    busy_ways = 4'b0000;
    for (int k = 0; k < STAGES; k += 2) begin
      if (pipe_valid[k] & ~pipe_line_op[k] & (pipe_queue[k][7:0] == lookup_set)) begin
        busy_ways[pipe_way[k]] = 1'b1;
      end
    end
  end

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

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= slot_odd ? lookup_compute : replay_accept;
    end
  end

  always_ff @(posedge clk) begin
    s_line_op <= slot_odd ? lookup_line_op : 1'b1;
    s_index   <= slot_odd ? lookup_index : replay_mshr_index;
    s_way     <= lookup_way;
    s_event   <= op_event;
    s_now     <= op_now;
    s_policy  <= slot_odd ? lookup_policy : replay_policy;
    s_line    <= forward_hit ? forward_line : op_line;
    s_pending <= forward_hit & forward_pending;
  end

  assign lookup_after_replay = s_valid & (s_event[63:52] == lookup_event[63:52]);

  assign stage_event  = s_event;
  assign stage_now    = s_now;
  assign stage_policy = s_policy;
  assign stage_line   = s_line;

  // ---------------------------------------------------------------------------
  // Stage D: law decision
  // ---------------------------------------------------------------------------
  logic [11:0]  s_queue;
  logic [31:0]  s_timestamp;
  logic [15:0]  target_ns;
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
  assign s_timestamp  = s_event[31:0];
  assign target_ns    = s_policy[15:0];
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

  // Sojourn and time comparisons
  logic [31:0] sojourn;
  logic        below_target;
  logic        first_above_passed;
  logic        drop_next_ahead;
  logic [31:0] since_drop_next;
  logic        recent;
  logic [15:0] delta;
  logic [15:0] count_incremented;

  assign sojourn            = s_now - s_timestamp;
  assign below_target       = sojourn[31] | (sojourn < {16'd0, target_ns});
  assign first_above_passed = ~is_ahead(first_above, s_now);
  assign drop_next_ahead    = is_ahead(drop_next, s_now);
  assign since_drop_next    = s_now - drop_next;
  assign recent             = drop_next_ahead | (since_drop_next < {7'd0, interval, 9'd0});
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

  assign ok_to_drop       = ~below_target & above & first_above_passed;
  assign first_above_next = (~below_target & ~above) ? s_now + {11'd0, interval, 5'd0} : first_above;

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
  assign drop_next_next  = drop ? s_now + BOUND_STEP : s_current_line[63:32];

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
      d_line_next[113]    = ~below_target;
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
    pipe_line_op[0] <= s_line_op;
    pipe_index[0]   <= s_index;
    pipe_way[0]     <= s_way;
    pipe_queue[0]   <= s_queue;
    pipe_line[0]    <= d_line_next;
    pipe_pending[0] <= drop | s_current_pending;
    pipe_source[0]  <= drop;
    for (int k = 1; k < STAGES; k++) begin
      pipe_line_op[k] <= pipe_line_op[k-1];
      pipe_index[k]   <= pipe_index[k-1];
      pipe_way[k]     <= pipe_way[k-1];
      pipe_queue[k]   <= pipe_queue[k-1];
      pipe_line[k]    <= current_line[k-1];
      pipe_pending[k] <= current_pending[k-1];
      pipe_source[k]  <= pipe_source[k-1];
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
