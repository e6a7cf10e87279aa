// -----------------------------------------------------------------------------
// aqm_lookup.sv
// Lookup issue, tag compare, victim choice and retry
// -----------------------------------------------------------------------------
module aqm_lookup #(
  parameter int DEPTH       = 16,
  parameter int INDEX_WIDTH = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   slot_odd,
  input  logic                   sweep_active,

  // Event FIFO head
  input  logic                   head_valid,
  input  logic [11:0]            head_queue,
  input  logic [31:0]            head_now,
  output logic                   head_pop,

  // Lookup register and SRAM reads at the lookup edge
  output logic [11:0]            lookup_queue,
  output logic [31:0]            lookup_now,
  output logic                   lookup_read,
  output logic [7:0]             lookup_set,
  output logic [7:0]             lookup_function,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            tag_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0][127:0]      way_rdata,

  // Tag word write
  output logic                   tag_write,
  output logic [7:0]             tag_write_set,
  output logic [31:0]            tag_write_word,

  // MSHR query
  input  logic                   query_mshr_hit,
  input  logic [INDEX_WIDTH-1:0] query_mshr_index,
  input  logic                   query_filled,
  input  logic                   query_retiring,
  input  logic                   query_queue_parked,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]           query_line,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]             query_way_held,
  input  logic                   can_allocate,
  input  logic                   can_park,

  // Stage S exchange with the law pipeline
  input  logic                   lookup_retry_pending,
  input  logic                   lookup_after_replay,
  input  logic [3:0]             busy_ways,
  output logic                   lookup_compute,
  output logic                   lookup_line_op,
  output logic [1:0]             lookup_way,
  output logic [INDEX_WIDTH-1:0] lookup_index,
  output logic [113:0]           lookup_line,
  output logic [113:0]           lookup_victim_line,

  // Miss command
  output logic                   command_valid,
  output logic                   command_allocate,
  output logic [INDEX_WIDTH-1:0] command_mshr_index,
  output logic [1:0]             command_way,
  output logic                   command_victim_valid,
  output logic [11:0]            command_victim_queue,
  output logic                   line_hit_valid,
  output logic [INDEX_WIDTH-1:0] line_hit_index,

  // Retirement
  input  logic                   retire_valid,
  input  logic                   retire_grant
);

  function automatic logic [3:0] lowest_one(input logic [3:0] ways);
    return ways & ~{ways[2:0], 1'b0} & ~{ways[1:0], 2'b00} & ~{ways[0], 3'b000};
  endfunction

  function automatic logic [1:0] encode_way(input logic [3:1] onehot);
    return {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  // Tree PLRU: bit 0 picks the pair, bits 1 and 2 the way within it
  function automatic logic [2:0] plru_touch(input logic [2:0] plru, input logic [1:0] way);
    logic [2:0] result;
    result    = plru;
    result[0] = ~way[1];
    if (way[1]) begin
      result[2] = ~way[0];
    end else begin
      result[1] = ~way[0];
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------
  logic       lookup_valid_q;
  logic [4:0] retire_refusals;
  logic       starved;
  logic       issue;

  assign starved = retire_refusals[4];
  assign issue   = ~slot_odd & head_valid & ~sweep_active & ~starved;

  assign lookup_read     = issue;
  assign lookup_set      = head_queue[7:0];
  assign lookup_function = head_queue[11:4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= issue;
    end
  end

  // The head stays in place until S pops it. Copying its queue and now at the
  // lookup edge keeps the FIFO read multiplexer out of stage S.
  always_ff @(posedge clk) begin
    if (!slot_odd) begin
      lookup_queue <= head_queue;
      lookup_now   <= head_now;
    end
  end

  // A retirement refused on 16 odd edges in a row takes the write slot of
  // the next lookup edge, which is skipped.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_refusals <= 5'd0;
    end else if (slot_odd) begin
      if (retire_valid & ~retire_grant) begin
        if (!starved) begin
          retire_refusals <= retire_refusals + 5'd1;
        end
      end else begin
        retire_refusals <= 5'd0;
      end
    end else if (starved) begin
      retire_refusals <= 5'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag compare
  // ---------------------------------------------------------------------------
  logic [11:0] queue;
  logic [7:0]  set;
  logic        tag_held;
  logic [7:0]  tag_held_set;
  logic [1:0]  tag_held_way;
  logic [22:0] tag_held_word;
  logic        tag_forward;
  logic        tag_forward_next;
  logic [22:0] tag_word;
  logic [3:0]  way_valid;
  logic [3:0]  way_match;
  logic [3:0]  way_tag [4];
  logic [2:0]  plru;
  logic        tag_hit;
  logic [1:0]  hit_way;

  assign queue = lookup_queue;
  assign set   = queue[7:0];

  // The tag word of a same-set lookup two edges back is not yet written.
  // The set compare is made on the next head before the lookup edge.
  assign tag_forward_next = tag_held & (tag_held_set == head_queue[7:0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_forward <= 1'b0;
    end else if (!slot_odd) begin
      tag_forward <= tag_forward_next;
    end
  end

  assign tag_word = tag_forward ? tag_held_word : tag_rdata[22:0];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_valid[w] = tag_word[5*w+4];
      way_tag[w]   = tag_word[5*w +: 4];
      way_match[w] = way_valid[w] & (way_tag[w] == queue[11:8]);
    end
  end

  assign plru    = tag_word[22:20];
  assign tag_hit = |way_match;
  assign hit_way = encode_way(way_match[3:1]);

  // ---------------------------------------------------------------------------
  // Victim choice
  // ---------------------------------------------------------------------------
  logic [3:0] recent_way;
  logic [3:0] allowed;
  logic [3:0] open_ways;
  logic [3:0] plru_pick;
  logic [3:0] victim_select;
  logic [1:0] victim_way;
  logic       victim_found;

  // Kept one-hot because it selects the victim line on the SRAM read path
  assign recent_way   = tag_forward ? (4'b0001 << tag_held_way) : 4'b0000;
  assign allowed      = ~(query_way_held | busy_ways | recent_way);
  assign open_ways    = allowed & ~way_valid;
  assign plru_pick    = 4'b0001 << (plru[0] ? {1'b1, plru[2]} : {1'b0, plru[1]});
  assign victim_found = |allowed;

  always_comb begin
    if (|open_ways) begin
      victim_select = lowest_one(open_ways);
    end else if (|(plru_pick & allowed)) begin
      victim_select = plru_pick;
    end else begin
      victim_select = lowest_one(allowed);
    end
  end

  assign victim_way = encode_way(victim_select[3:1]);

  // ---------------------------------------------------------------------------
  // Accept, park, allocate or retry
  // ---------------------------------------------------------------------------
  logic mshr_wait;
  logic mshr_line;
  logic cache_hit;
  logic cache_miss;
  logic park;
  logic allocate;
  logic accept;

  // Once the fill is in, a lookup whose queue still has parked events, or
  // which is one edge behind a replay of its queue, is retried, not parked.
  // Parking it would put a new replay ahead of each later lookup, so a queue
  // sent at the lookup rate would never leave the buffer.
  assign mshr_wait  = query_mshr_hit & ~query_retiring & ~query_filled;
  assign mshr_line  = query_mshr_hit & ~query_retiring & query_filled
                    & ~query_queue_parked & ~lookup_after_replay;
  assign cache_hit  = ~query_mshr_hit & tag_hit;
  assign cache_miss = ~query_mshr_hit & ~tag_hit;

  assign lookup_compute = lookup_valid_q & (mshr_line | cache_hit) & ~lookup_retry_pending;
  assign park           = lookup_valid_q & mshr_wait & can_park;
  assign allocate       = lookup_valid_q & cache_miss & can_allocate & victim_found;
  assign accept         = lookup_compute | park | allocate;
  assign head_pop       = accept;

  // Context of the op, and the victim line for an allocation. The victim
  // choice settles last, so its line is kept apart and merged into the S
  // register at the final level.
  logic [3:0]   victim_take;
  logic [113:0] hit_line;

  assign victim_take = victim_select & {4{~query_mshr_hit & ~tag_hit}};

  assign hit_line = ({114{way_match[0]}} & way_rdata[0][113:0])
                  | ({114{way_match[1]}} & way_rdata[1][113:0])
                  | ({114{way_match[2]}} & way_rdata[2][113:0])
                  | ({114{way_match[3]}} & way_rdata[3][113:0]);

  assign lookup_victim_line = ({114{victim_take[0]}} & way_rdata[0][113:0])
                            | ({114{victim_take[1]}} & way_rdata[1][113:0])
                            | ({114{victim_take[2]}} & way_rdata[2][113:0])
                            | ({114{victim_take[3]}} & way_rdata[3][113:0]);

  assign lookup_line_op = query_mshr_hit;
  assign lookup_way     = hit_way;
  assign lookup_index   = query_mshr_index;
  assign lookup_line    = query_mshr_hit ? query_line[113:0] : hit_line;

  // ---------------------------------------------------------------------------
  // Tag word read-modify-write
  // ---------------------------------------------------------------------------
  logic [1:0]  touched_way;
  logic [22:0] tag_word_next;

  assign touched_way = tag_hit ? hit_way : victim_way;

  // Write the new tag field through constant selects. Yosys turns a variable
  // part-select into a select at a negative offset, which a Verilator build
  // of the netlist reads as zero for every way other than way 0.
  always_comb begin
    tag_word_next        = tag_word;
    tag_word_next[22:20] = plru_touch(plru, touched_way);
    for (int w = 0; w < 4; w++) begin
      if (allocate & victim_select[w]) begin
        tag_word_next[5*w +: 5] = {1'b1, queue[11:8]};
      end
    end
  end

  // Loaded at odd edges and written on the following odd edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_held <= 1'b0;
    end else if (slot_odd) begin
      tag_held <= accept & (tag_hit | allocate);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_odd) begin
      tag_held_set  <= set;
      tag_held_way  <= touched_way;
      tag_held_word <= tag_word_next;
    end
  end

  assign tag_write      = slot_odd & tag_held;
  assign tag_write_set  = tag_held_set;
  assign tag_write_word = {9'd0, tag_held_word};

  // ---------------------------------------------------------------------------
  // Miss command and line hit, valid in the cycle after S
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid  <= 1'b0;
      line_hit_valid <= 1'b0;
    end else begin
      command_valid  <= park | allocate;
      line_hit_valid <= lookup_compute & mshr_line;
    end
  end

  always_ff @(posedge clk) begin
    command_allocate     <= allocate;
    command_mshr_index   <= query_mshr_index;
    command_way          <= victim_way;
    command_victim_valid <= way_valid[victim_way];
    command_victim_queue <= {way_tag[victim_way], set};
    line_hit_index       <= query_mshr_index;
  end

endmodule
