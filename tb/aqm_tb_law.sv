// -----------------------------------------------------------------------------
// aqm_tb_law.sv
// Control law and word formats for the scoreboard
// -----------------------------------------------------------------------------
package aqm_tb_law_pkg;

  // ---------------------------------------------------------------------------
  // Word formats
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [13:0] zero;
    logic        above;
    logic        dropping;
    logic [15:0] rec_inv_sqrt;
    logic [15:0] last_count;
    logic [15:0] count;
    logic [31:0] drop_next;
    logic [31:0] first_above;
  } context_t;

  typedef struct packed {
    logic        law_enable;
    logic        ecn_enable;
    logic [15:0] interval;
    logic [15:0] target_ns;
  } policy_t;

  localparam logic [1:0]  VERDICT_PASS = 2'd0;
  localparam logic [1:0]  VERDICT_MARK = 2'd1;
  localparam logic [1:0]  VERDICT_DROP = 2'd2;

  localparam logic [31:0] INTERVAL_MAX_NS = 32'd2097120;
  localparam logic [15:0] INTERVAL_MIN    = 16'd128;

  localparam policy_t POLICY_DEFAULT = '{law_enable: 1'b1, ecn_enable: 1'b0,
                                         interval: 16'd3125, target_ns: 16'd5000};

  function automatic logic [11:0] event_queue(logic [63:0] data);
    return data[63:52];
  endfunction

  function automatic logic [5:0] event_tag(logic [63:0] data);
    return data[51:46];
  endfunction

  function automatic logic [13:0] event_length(logic [63:0] data);
    return data[45:32];
  endfunction

  function automatic logic [63:0] make_event(logic [11:0] queue, logic [5:0] tag,
                                             logic [13:0] length, logic [31:0] timestamp);
    return {queue, tag, length, timestamp};
  endfunction

  // ---------------------------------------------------------------------------
  // Law arithmetic
  // ---------------------------------------------------------------------------
  function automatic bit after(logic [31:0] stored, logic [31:0] now);
    logic [31:0] ahead;
    ahead = stored - now;
    return (ahead != 0) && (ahead <= INTERVAL_MAX_NS);
  endfunction

  function automatic logic [15:0] newton(logic [15:0] rec, logic [15:0] count);
    logic [31:0] p1;
    logic [47:0] p2;
    logic [31:0] v;
    logic [47:0] p3;
    logic [16:0] scaled;
    logic [47:0] three = 48'h3_0000_0000;
    p1 = 32'(rec) * 32'(rec);
    p2 = 48'(count) * 48'(p1);
    if (p2 >= three)
      v = '0;
    else
      v = 32'((three - p2) >> 2);
    p3 = 48'(v) * 48'(rec);
    scaled = 17'(p3 >> 31);
    if (scaled < 17'd256)
      return 16'd256;
    if (scaled > 17'd65535)
      return 16'd65535;
    return scaled[15:0];
  endfunction

  function automatic logic [31:0] increment(logic [15:0] interval, logic [15:0] rec);
    logic [31:0] product;
    product = 32'(interval) * 32'(rec);
    return product >> 11;
  endfunction

  function automatic policy_t clamp_policy(policy_t policy);
    policy_t stored = policy;
    if (stored.interval < INTERVAL_MIN)
      stored.interval = INTERVAL_MIN;
    return stored;
  endfunction

  // ---------------------------------------------------------------------------
  // One event
  // ---------------------------------------------------------------------------
  // Returns the verdict and updates the line in place.
  function automatic logic [1:0] apply_law(inout context_t line, input policy_t policy,
                                           input logic [31:0] now, input logic [31:0] timestamp);
    context_t    next;
    logic [31:0] interval_ns;
    logic [31:0] sojourn;
    logic [15:0] delta;
    bit          ok;
    bit          drop;
    bit          recent;

    if (!policy.law_enable)
      return VERDICT_PASS;

    next        = line;
    next.zero   = '0;
    interval_ns = 32'(policy.interval) << 5;
    sojourn     = now - timestamp;
    ok          = 0;
    drop        = 0;

    // above-target tracking
    if (sojourn[31] || sojourn < 32'(policy.target_ns)) begin
      next.above = 1'b0;
    end else if (!line.above) begin
      next.above       = 1'b1;
      next.first_above = now + interval_ns;
    end else begin
      ok = !after(line.first_above, now);
    end

    // drop state
    if (line.dropping) begin
      if (!ok) begin
        next.dropping = 1'b0;
      end else if (!after(line.drop_next, now)) begin
        drop              = 1;
        next.count        = (line.count == 16'hFFFF) ? 16'hFFFF : line.count + 16'd1;
        next.rec_inv_sqrt = newton(line.rec_inv_sqrt, next.count);
        next.drop_next    = now + increment(policy.interval, next.rec_inv_sqrt);
      end
    end else if (ok) begin
      drop          = 1;
      next.dropping = 1'b1;
      delta         = line.count - line.last_count;
      recent        = after(line.drop_next, now) || ((now - line.drop_next) < (interval_ns << 4));
      if (delta > 16'd1 && recent) begin
        next.count        = delta;
        next.rec_inv_sqrt = newton(line.rec_inv_sqrt, delta);
      end else begin
        next.count        = 16'd1;
        next.rec_inv_sqrt = 16'hFFFF;
      end
      next.last_count = next.count;
      next.drop_next  = now + increment(policy.interval, next.rec_inv_sqrt);
    end

    line = next;
    if (!drop)
      return VERDICT_PASS;
    return policy.ecn_enable ? VERDICT_MARK : VERDICT_DROP;
  endfunction

endpackage
