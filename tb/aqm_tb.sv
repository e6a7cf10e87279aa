// -----------------------------------------------------------------------------
// aqm_tb.sv
// Self-checking top-level testbench of sapodilla_aqm
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module aqm_tb;

  import aqm_tb_law_pkg::*;
  import aqm_tb_scoreboard_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [15:0] ADDRESS_ID          = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS      = 16'h0004;
  localparam logic [15:0] ADDRESS_CONFIG      = 16'h0008;
  localparam logic [15:0] ADDRESS_POLICY      = 16'h1000;
  localparam logic [15:0] ADDRESS_COUNTER     = 16'h2000;
  localparam logic [31:0] ID_VALUE            = 32'h41514D01;

  localparam int RESPONSE_OKAY    = 0;
  localparam int RESPONSE_ERROR   = 1;
  localparam int RESPONSE_ABORTED = 2;

  localparam int SWEEP_CYCLES = 256;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  realtime clk_period  = 1.176;
  realtime hclk_period = 2.5;
  logic    clk         = 1'b0;
  logic    hclk        = 1'b0;
  logic    rst_n       = 1'b0;
  logic    hresetn     = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The fabric clock starts with an odd offset so that its edges drift
  // against the core clock.
  initial begin
    #0.37;
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  // ---------------------------------------------------------------------------
  // Block
  // ---------------------------------------------------------------------------
  logic         evt_valid = 1'b0;
  logic         evt_ready;
  logic [63:0]  evt_data  = '0;
  logic         vrd_valid;
  logic         vrd_ready = 1'b0;
  logic [19:0]  vrd_data;
  logic         cm_req_valid;
  logic         cm_req_ready;
  logic         cm_req_write;
  logic [11:0]  cm_req_queue;
  logic [127:0] cm_req_data;
  logic         cm_rsp_valid;
  logic         cm_rsp_ready;
  logic [11:0]  cm_rsp_queue;
  logic [127:0] cm_rsp_data;
  logic [31:0]  time_ns   = '0;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic         hmastlock;
  logic         hready;
  logic [31:0]  hwdata;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [7:0]   scan_out;

  sapodilla_aqm dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .vrd_valid    (vrd_valid),
    .vrd_ready    (vrd_ready),
    .vrd_data     (vrd_data),
    .cm_req_valid (cm_req_valid),
    .cm_req_ready (cm_req_ready),
    .cm_req_write (cm_req_write),
    .cm_req_queue (cm_req_queue),
    .cm_req_data  (cm_req_data),
    .cm_rsp_valid (cm_rsp_valid),
    .cm_rsp_ready (cm_rsp_ready),
    .cm_rsp_queue (cm_rsp_queue),
    .cm_rsp_data  (cm_rsp_data),
    .time_ns      (time_ns),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hmastlock    (hmastlock),
    .hready       (hready),
    .hwdata       (hwdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  aqm_tb_context_memory u_context_memory (
    .clk          (clk),
    .cm_req_valid (cm_req_valid),
    .cm_req_ready (cm_req_ready),
    .cm_req_write (cm_req_write),
    .cm_req_queue (cm_req_queue),
    .cm_req_data  (cm_req_data),
    .cm_rsp_valid (cm_rsp_valid),
    .cm_rsp_ready (cm_rsp_ready),
    .cm_rsp_queue (cm_rsp_queue),
    .cm_rsp_data  (cm_rsp_data)
  );

  aqm_tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  aqm_tb_scoreboard scoreboard = new();

  string        test_name;
  int unsigned  bench_errors = 0;
  int unsigned  peb_depth    = 16;
  longint       cycle        = 0;
  longint       release_cycle = -1000000;
  bit           checks_armed = 0;
  bit           reset_edge   = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 30)
      $display("ERROR: %t %s", $realtime, message);
  endfunction

  function automatic int make_queue(int set, int tag);
    return ((tag & 15) << 8) | (set & 255);
  endfunction

  function automatic int function_of(int queue);
    return (queue >> 4) & 255;
  endfunction

  // ---------------------------------------------------------------------------
  // Event source
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [63:0] data;
    bit          relative;
    logic [31:0] sojourn;
    bit          fixed_now;
    logic [31:0] now;
    bit          from_file;
    logic [1:0]  file_verdict;
    int unsigned index;
  } stimulus_t;

  stimulus_t    stimulus [$];
  stimulus_t    current;
  bit           presenting     = 0;
  bit           accepted_edge  = 0;
  int unsigned  gap_percent    = 0;
  logic [31:0]  time_offset    = '0;
  int unsigned  event_index    = 0;
  logic [5:0]   next_tag [int];
  logic [31:0]  jumps [$];

  function automatic logic [31:0] clock_time();
    return time_offset + 32'($rtoi($realtime));
  endfunction

  // The timestamp of a relative event is set when it is first presented, so
  // its sojourn counts from there.
  function automatic void push_event(int queue, logic [31:0] sojourn);
    stimulus_t item;
    logic [5:0] tag;
    tag = next_tag.exists(queue) ? next_tag[queue] : 6'd0;
    next_tag[queue] = tag + 6'd1;
    item           = '{default: '0};
    item.data      = make_event(12'(queue), tag, 14'($urandom_range(16383, 60)), 32'd0);
    item.relative  = 1;
    item.sojourn   = sojourn;
    item.index     = event_index++;
    stimulus.push_back(item);
  endfunction

  function automatic void push_fixed(logic [63:0] data, logic [31:0] now, logic [1:0] file_verdict,
                                     int unsigned word);
    stimulus_t item;
    item              = '{default: '0};
    item.data         = data;
    item.fixed_now    = 1;
    item.now          = now;
    item.from_file    = 1;
    item.file_verdict = file_verdict;
    item.index        = word;
    stimulus.push_back(item);
  endfunction

  always @(negedge clk) begin
    if (accepted_edge) begin
      presenting    = 0;
      accepted_edge = 0;
      if (jumps.size() > 0)
        time_offset += jumps.pop_front();
    end
    if (!presenting && stimulus.size() > 0 && $urandom_range(99) >= gap_percent) begin
      current = stimulus.pop_front();
      if (current.relative)
        current.data[31:0] = clock_time() - current.sojourn;
      presenting = 1;
    end
    evt_valid <= presenting;
    evt_data  <= presenting ? current.data : {$urandom, $urandom};
    time_ns   <= (presenting && current.fixed_now) ? current.now : clock_time();
  end

  // ---------------------------------------------------------------------------
  // Verdict sink
  // ---------------------------------------------------------------------------
  int unsigned sink_percent     = 100;
  int unsigned stall_per_mille  = 0;
  int unsigned stall_minimum    = 50;
  int unsigned stall_maximum    = 400;
  int unsigned stall_left       = 0;

  always @(negedge clk) begin
    if (stall_left > 0) begin
      stall_left--;
      vrd_ready <= 1'b0;
    end else if (stall_per_mille > 0 && $urandom_range(999) < stall_per_mille) begin
      stall_left = $urandom_range(stall_maximum, stall_minimum);
      vrd_ready <= 1'b0;
    end else begin
      vrd_ready <= ($urandom_range(99) < sink_percent);
    end
  end

  // ---------------------------------------------------------------------------
  // Port monitors
  // ---------------------------------------------------------------------------
  logic [19:0]  held_verdict;
  bit           verdict_held = 0;
  logic [140:0] held_request;
  bit           request_held = 0;
  bit           fill_waiting [int];

  always @(posedge clk) begin
    // Events accepted, judged with the time driven on the same edge
    if (evt_valid === 1'b1 && evt_ready === 1'b1) begin
      if (rst_n !== 1'b1) begin
        fail("event transfer completed while rst_n is low");
      end else if (cycle - release_cycle < SWEEP_CYCLES) begin
        fail($sformatf("event accepted %0d cycles after rst_n release, inside the sweep", cycle - release_cycle));
      end else begin
        void'(scoreboard.accept(evt_data, time_ns, cycle, current.from_file, current.file_verdict, current.index));
        accepted_edge = 1;
      end
    end

    // Verdicts, once the first reset has cleared the port
    if (checks_armed && vrd_valid === 1'b1 && vrd_ready === 1'b1) begin
      if (rst_n !== 1'b1 && !reset_edge)
        fail($sformatf("verdict %h sent while rst_n is low", vrd_data));
      else
        scoreboard.verdict(vrd_data, cycle);
    end
    if (checks_armed && vrd_valid === 1'b1 && vrd_data[1:0] == 2'd3)
      fail($sformatf("verdict code 3 on queue 0x%03h", vrd_data[19:8]));
    if (checks_armed && rst_n === 1'b1 && verdict_held && (vrd_valid !== 1'b1 || vrd_data !== held_verdict))
      fail($sformatf("verdict %h withdrawn or changed while waiting for vrd_ready", held_verdict));
    verdict_held = vrd_valid === 1'b1 && vrd_ready !== 1'b1 && rst_n === 1'b1;
    held_verdict = vrd_data;

    // Requests hold until taken, unless a core reset clears them
    if (checks_armed && rst_n === 1'b1 && !reset_edge && request_held &&
        (cm_req_valid !== 1'b1 || {cm_req_write, cm_req_queue, cm_req_data} !== held_request))
      fail($sformatf("context-memory request for queue 0x%03h withdrawn or changed before cm_req_ready",
                     held_request[139:128]));
    request_held = cm_req_valid === 1'b1 && cm_req_ready !== 1'b1 && rst_n === 1'b1;
    held_request = {cm_req_write, cm_req_queue, cm_req_data};

    // Context memory writes
    if (checks_armed && cm_req_valid === 1'b1 && cm_req_ready === 1'b1 && cm_req_write === 1'b1) begin
      if (rst_n !== 1'b1 && !reset_edge)
        fail("context-memory write sent while rst_n is low");
      scoreboard.memory_write(cm_req_queue, cm_req_data);
    end
    // A read sent on the edge that returns the queue's first fill still counts
    // as a second read.
    if (cm_req_valid === 1'b1 && cm_req_ready === 1'b1 && cm_req_write === 1'b0) begin
      if (checks_armed && rst_n !== 1'b1 && !reset_edge)
        fail("context-memory read sent while rst_n is low");
      if (fill_waiting.exists(cm_req_queue))
        fail($sformatf("second fill read of queue 0x%03h while its first is outstanding", cm_req_queue));
    end
    if (cm_rsp_valid === 1'b1 && cm_rsp_ready === 1'b1)
      fill_waiting.delete(cm_rsp_queue);
    if (cm_req_valid === 1'b1 && cm_req_ready === 1'b1 && cm_req_write === 1'b0)
      fill_waiting[cm_req_queue] = 1;

    // Ready ports in reset and in the sweep
    if (checks_armed && rst_n !== 1'b1) begin
      if (evt_ready !== 1'b0)
        fail("evt_ready high while rst_n is low");
      if (cm_rsp_ready !== 1'b0)
        fail("cm_rsp_ready high while rst_n is low");
    end
    if (checks_armed && rst_n === 1'b1 && cycle - release_cycle < SWEEP_CYCLES && evt_ready !== 1'b0)
      fail($sformatf("evt_ready high %0d cycles after rst_n release", cycle - release_cycle));
    if (checks_armed && rst_n === 1'b1 && cycle - release_cycle >= 8 && cycle - release_cycle < SWEEP_CYCLES - 6 &&
        cm_rsp_ready !== 1'b1)
      fail($sformatf("cm_rsp_ready low during the sweep, %0d cycles after rst_n release", cycle - release_cycle));

    // Events in flight are lost once the edge after the assertion has passed.
    if (rst_n !== 1'b1 && reset_edge) begin
      scoreboard.flush();
      reset_edge = 0;
    end
  end

  // In a fabric reset hreadyout may rise only for the second cycle of an
  // ERROR response. At power-up hreadyout and hresp are not defined before
  // the third hclk edge with hresetn low (Interface document, section 5), so
  // this check starts at the fourth edge.
  bit          error_first_cycle = 0;
  int unsigned hclk_edges        = 0;

  always @(posedge hclk) begin
    if (hclk_edges < 4)
      hclk_edges++;
    if (checks_armed && hclk_edges >= 4 && hresetn !== 1'b1 && hreadyout !== 1'b0 &&
        !(hresp === 1'b1 && error_first_cycle))
      fail($sformatf("hreadyout high while hresetn is low (hresp %b), outside the second cycle of an ERROR response",
                     hresp));
    error_first_cycle = hresp === 1'b1 && hreadyout === 1'b0;
  end

  always @(negedge rst_n)
    reset_edge = 1;

  always @(posedge rst_n) begin
    release_cycle = cycle;
    scoreboard.restart();
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    int          result;
    u_ahb.read(address, data, result);
    if (result != RESPONSE_OKAY)
      fail($sformatf("%s read (0x%04h) response %0d, expected OKAY", name, address, result));
    else if (data !== expected)
      fail($sformatf("%s read (0x%04h) gives %h, expected %h", name, address, data, expected));
  endtask

  task automatic expect_error(logic [15:0] address, bit write, logic [2:0] size, string name);
    logic [31:0] data;
    int          id;
    int          result;
    id = u_ahb.post(1, 2'd2, write, address, size, 3'd0, 32'h5A5A_0F0F);
    u_ahb.wait_done(id, data, result);
    if (result != RESPONSE_ERROR)
      fail($sformatf("%s (0x%04h) response %0d, expected ERROR", name, address, result));
  endtask

  function automatic logic [15:0] policy_address(int function_index, bit control);
    return ADDRESS_POLICY + 16'(8 * function_index) + (control ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [15:0] counter_address(int function_index, int word);
    return ADDRESS_COUNTER + 16'(16 * function_index) + 16'(4 * word);
  endfunction

  // Both words of each policy are posted back to back, and the scoreboard
  // takes a policy when its last word is acknowledged.
  task automatic write_policies(int functions [$], policy_t values [$]);
    int          ids [$];
    logic [31:0] data;
    int          result;
    int          first;
    foreach (functions[i]) begin
      scoreboard.writing[functions[i]] = 1;
      ids.push_back(u_ahb.post(1, 2'd2, 1, policy_address(functions[i], 0), 3'd2, 3'd0,
                               {values[i].interval, values[i].target_ns}));
      ids.push_back(u_ahb.post(1, 2'd2, 1, policy_address(functions[i], 1), 3'd2, 3'd0,
                               {30'd0, values[i].law_enable, values[i].ecn_enable}));
    end
    foreach (functions[i]) begin
      u_ahb.wait_done(ids[2 * i], data, first);
      u_ahb.wait_done(ids[2 * i + 1], data, result);
      if (first != RESPONSE_OKAY || result != RESPONSE_OKAY)
        fail($sformatf("policy write of function %0d responses %0d %0d", functions[i], first, result));
      scoreboard.set_policy(functions[i], values[i]);
      scoreboard.writing[functions[i]] = 0;
      u_ahb.forget(ids[2 * i]);
      u_ahb.forget(ids[2 * i + 1]);
    end
  endtask

  task automatic write_policy(int function_index, policy_t value);
    int      functions [$];
    policy_t values [$];
    functions.push_back(function_index);
    values.push_back(value);
    write_policies(functions, values);
  endtask

  task automatic expect_policy(int function_index, policy_t value, string name);
    policy_t stored;
    stored = clamp_policy(value);
    expect_register(policy_address(function_index, 0), {stored.interval, stored.target_ns},
                    $sformatf("%s POLICY_TIME(%0d)", name, function_index));
    expect_register(policy_address(function_index, 1), {30'd0, stored.law_enable, stored.ecn_enable},
                    $sformatf("%s POLICY_CTRL(%0d)", name, function_index));
  endtask

  function automatic policy_t random_policy(int unsigned ecn_percent, int unsigned disabled_percent);
    policy_t value;
    value.target_ns  = 16'($urandom_range(2500, 300));
    value.interval   = 16'($urandom_range(320, 128));
    value.ecn_enable = ($urandom_range(99) < ecn_percent);
    value.law_enable = ($urandom_range(99) >= disabled_percent);
    return value;
  endfunction

  task automatic program_random_policies(int first, int count, int unsigned ecn_percent,
                                         int unsigned disabled_percent);
    int      functions [$];
    policy_t values [$];
    for (int f = first; f < first + count; f++) begin
      functions.push_back(f);
      values.push_back(random_policy(ecn_percent, disabled_percent));
    end
    write_policies(functions, values);
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int          result;
    int          tries;
    tries = 0;
    do begin
      u_ahb.read(ADDRESS_STATUS, data, result);
      tries++;
      if (tries > 400) begin
        fail("STATUS never shows core_ready");
        return;
      end
    end while (result != RESPONSE_OKAY || data[0] !== 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  task automatic check_counters(int limit);
    int functions [$];
    int untouched [$];
    for (int f = 0; f < 256; f++) begin
      if (scoreboard.touched[f])
        functions.push_back(f);
      else
        untouched.push_back(f);
    end
    functions.shuffle();
    untouched.shuffle();
    while (functions.size() > limit)
      void'(functions.pop_back());
    for (int i = 0; i < 2 && i < untouched.size(); i++)
      functions.push_back(untouched[i]);
    foreach (functions[i])
      for (int w = 0; w < 4; w++)
        expect_register(counter_address(functions[i], w), scoreboard.predicted[functions[i]][w],
                        $sformatf("counter %0d of function %0d", w, functions[i]));
  endtask

  // Reads under traffic must lie between the verdicts already seen and the
  // events already accepted.
  bit          polling      = 0;
  bit          poll_busy    = 0;
  int unsigned poll_reads   = 0;
  int          poll_latency = 0;

  initial begin
    forever begin
      int          function_index;
      int          word;
      int          id;
      int          result;
      int          latency;
      logic [31:0] lower;
      logic [31:0] data;

      poll_busy = 0;
      wait (polling);
      poll_busy      = 1;
      function_index = $urandom_range(255);
      word           = $urandom_range(3);
      lower          = scoreboard.lower_bound(function_index, word);
      id             = u_ahb.post(1, 2'd2, 0, counter_address(function_index, word), 3'd2, 3'd0, '0);
      u_ahb.wait_done(id, data, result);
      if (result == RESPONSE_OKAY) begin
        latency = int'(u_ahb.latency(id) / clk_period + 0.999);
        if (latency > poll_latency)
          poll_latency = latency;
        poll_reads++;
        if (data < lower || data > scoreboard.upper_bound(function_index, word))
          fail($sformatf("counter %0d of function %0d read %0d under traffic, expected %0d to %0d",
                         word, function_index, data, lower, scoreboard.upper_bound(function_index, word)));
      end else if (rst_n === 1'b1 && hresetn === 1'b1 && cycle - release_cycle > SWEEP_CYCLES + 64) begin
        fail($sformatf("counter read of function %0d response %0d", function_index, result));
      end
      u_ahb.forget(id);
      repeat ($urandom_range(8)) @(posedge hclk);
    end
  end

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------
  bit congested [int];

  function automatic logic [31:0] pick_sojourn(int queue);
    policy_t     policy;
    int unsigned target;
    policy = scoreboard.policies[function_of(queue)];
    target = policy.target_ns;
    if (!congested.exists(queue))
      congested[queue] = $urandom_range(1);
    if ($urandom_range(63) == 0)
      congested[queue] = !congested[queue];
    if ($urandom_range(49) == 0)
      return -32'($urandom_range(2000, 1));
    if (congested[queue])
      return 32'(target + $urandom_range(2 * target + 200));
    return (target == 0) ? 32'd0 : 32'($urandom_range(target - 1));
  endfunction

  function automatic void send(int queue);
    push_event(queue, pick_sojourn(queue));
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_room(int depth);
    while (stimulus.size() >= depth)
      @(posedge clk);
  endtask

  task automatic drain(string name);
    longint started;
    started = cycle;
    while (stimulus.size() > 0 || presenting || scoreboard.outstanding.size() > 0) begin
      @(posedge clk);
      if (cycle - started > 60000) begin
        fail($sformatf("%s: %0d events never answered (%0d not sent)", name,
                       scoreboard.outstanding.size(), stimulus.size() + (presenting ? 1 : 0)));
        if (scoreboard.outstanding.size() > 0)
          $display("  oldest outstanding: queue 0x%03h tag %0d accepted at cycle %0d",
                   scoreboard.outstanding[0].queue, scoreboard.outstanding[0].tag,
                   scoreboard.outstanding[0].accepted);
        finish_bench();
      end
    end
  endtask

  // Queue pools for a steady miss rate: one resident queue in each set, which
  // tree pseudo-LRU keeps while other queues pass through that set.
  int hot_tag  [256];
  int cold_tag [256];

  function automatic void choose_hot_queues();
    foreach (hot_tag[s]) begin
      hot_tag[s]  = $urandom_range(15);
      cold_tag[s] = 0;
    end
  endfunction

  function automatic int hot_queue();
    int set;
    set = $urandom_range(255);
    return make_queue(set, hot_tag[set]);
  endfunction

  // Cold queues of a set take the other fifteen tags in turn, so each one has
  // left the cache before it comes back.
  function automatic int cold_queue();
    int set;
    int tag;
    set           = $urandom_range(255);
    cold_tag[set] = (cold_tag[set] + 1) % 15;
    tag           = (hot_tag[set] + 1 + cold_tag[set]) & 15;
    return make_queue(set, tag);
  endfunction

  // Cold draws are dealt from a shuffled deck of 128 holding peb_depth misses.
  // Independent draws would leave the window ratio about 3% wide at one sigma,
  // and the 10% check would then fail now and then under a reseeded $urandom.
  bit miss_deck [$];

  function automatic bit draw_miss();
    if (miss_deck.size() == 0) begin
      for (int i = 0; i < 128; i++)
        miss_deck.push_back(i < int'(peb_depth));
      miss_deck.shuffle();
    end
    return miss_deck.pop_front();
  endfunction

  // Cycles per accepted event between the accepted events first and last.
  function automatic real rate(int unsigned first, int unsigned last);
    return real'(scoreboard.accept_cycles[last] - scoreboard.accept_cycles[first]) / real'(last - first);
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic start_block(bit shared_bus);
    u_ahb.shared_bus = shared_bus;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge clk);
    // A write taken before the reset acted carries power-up contents, so the
    // peer's image starts empty.
    u_context_memory.clear();
    checks_armed = 1;
    repeat (4) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    begin
      logic [31:0] data;
      int          result;
      u_ahb.read(ADDRESS_CONFIG, data, result);
      if (result != RESPONSE_OKAY || data[31:8] != 0 || data[7:0] < 8 || data[7:0] > 32)
        fail($sformatf("CONFIG read gives %h (response %0d), PEB_DEPTH must be 8 to 32", data, result));
      else
        peb_depth = data[7:0];
    end
  endtask

  // Asserted a fraction into a core cycle. With busy set, the reset waits
  // (up to a bound) for a cycle in which an event is offered and evt_ready is
  // high, so that the edge after it would have been a transfer.
  task automatic assert_core_reset(real fraction, bit busy = 0);
    for (int tries = 0; tries < 2000; tries++) begin
      @(posedge clk);
      #(clk_period * fraction);
      if (!busy || (evt_valid === 1'b1 && evt_ready === 1'b1))
        break;
    end
    rst_n = 1'b0;
  endtask

  // With busy set, the reset falls while an address phase to the block is on
  // the bus and hreadyout is high.
  task automatic assert_fabric_reset(real fraction, bit busy = 0);
    for (int tries = 0; tries < 2000; tries++) begin
      @(posedge hclk);
      #(hclk_period * fraction);
      if (!busy || (hsel === 1'b1 && htrans === 2'd2 && hreadyout === 1'b1 && hready === 1'b1))
        break;
    end
    hresetn = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Background traffic
  // ---------------------------------------------------------------------------
  bit          traffic_on    = 0;
  int          traffic_pool [$];
  int unsigned traffic_depth = 4;

  initial begin
    forever begin
      @(posedge clk);
      if (traffic_on && traffic_pool.size() > 0 && stimulus.size() < traffic_depth)
        send(traffic_pool[$urandom_range(traffic_pool.size() - 1)]);
    end
  end

  task automatic stop_traffic(string name);
    traffic_on = 0;
    drain(name);
  endtask

  function automatic void set_memory(int queue, context_t line);
    u_context_memory.memory[queue] = line;
    scoreboard.preload(queue, line);
  endfunction

  // A queue in dropping state whose next drop is due shortly after now.
  function automatic context_t dropping_line(logic [15:0] count, logic [15:0] last_count,
                                             logic [15:0] rec, int drop_in_ns);
    context_t line;
    logic [31:0] now;
    now               = clock_time();
    line              = '0;
    line.above        = 1'b1;
    line.dropping     = 1'b1;
    line.first_above  = now - 32'd3000;
    line.count        = count;
    line.last_count   = last_count;
    line.rec_inv_sqrt = rec;
    line.drop_next    = now + 32'(drop_in_ns);
    return line;
  endfunction

  // Evicts a queue by missing on four other queues of its set.
  task automatic evict(int queue);
    for (int i = 1; i <= 4; i++)
      push_event(make_queue(queue & 255, ((queue >> 8) + i) & 15), 32'd0);
    drain($sformatf("eviction of queue 0x%03h", queue));
  endtask

  function automatic policy_t make_policy(int target, int interval, bit ecn, bit law);
    policy_t value;
    value.target_ns  = 16'(target);
    value.interval   = 16'(interval);
    value.ecn_enable = ecn;
    value.law_enable = law;
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Transfer times by queue
  // ---------------------------------------------------------------------------
  typedef struct {
    longint      accepted;
    logic [31:0] now;
    longint      answered;
    logic [1:0]  verdict;
  } timing_t;

  longint      response_cycle [int];
  logic [31:0] accepted_now   [int];
  timing_t     arriving       [int][$];
  timing_t     timings        [int][$];
  bit          timed          [int];

  always @(posedge clk) begin
    timing_t record;
    if (evt_valid === 1'b1 && evt_ready === 1'b1 && rst_n === 1'b1) begin
      accepted_now[evt_data[63:52]] = time_ns;
      if (timed.exists(evt_data[63:52])) begin
        record          = '{default: '0};
        record.accepted = cycle;
        record.now      = time_ns;
        arriving[evt_data[63:52]].push_back(record);
      end
    end
    if (vrd_valid === 1'b1 && vrd_ready === 1'b1 && timed.exists(vrd_data[19:8]) &&
        arriving[vrd_data[19:8]].size() > 0) begin
      record          = arriving[vrd_data[19:8]].pop_front();
      record.answered = cycle;
      record.verdict  = vrd_data[1:0];
      timings[vrd_data[19:8]].push_back(record);
    end
    if (cm_rsp_valid === 1'b1 && cm_rsp_ready === 1'b1)
      response_cycle[cm_rsp_queue] = cycle;
  end

  function automatic void track(int queue);
    timed[queue] = 1;
    arriving[queue].delete();
    timings[queue].delete();
  endfunction

  // Steps to a quarter cycle after each rising edge. An event pushed there is
  // transferred at the edge that the monitors number as transfer, if evt_ready
  // is high and nothing else is presented.
  task automatic push_on_edge(int queue, logic [31:0] sojourn, longint transfer);
    while (cycle < transfer) begin
      @(posedge clk);
      #(clk_period / 4.0);
    end
    if (cycle > transfer)
      fail($sformatf("bench: event of queue 0x%03h placed %0d cycles late", queue, cycle - transfer));
    push_event(queue, sojourn);
  endtask

  task automatic wait_response(int queue, string name);
    for (int count = 0; !response_cycle.exists(queue); count++) begin
      @(posedge clk);
      #(clk_period / 4.0);
      if (count > 1000) begin
        fail($sformatf("%s: no fill response for queue 0x%03h", name, queue));
        return;
      end
    end
  endtask

  // Once a queue has left the cache and none of its events is outstanding,
  // context memory must hold its newest line.
  function automatic void expect_written_back(int queue, string name);
    logic [127:0] expected;
    logic [127:0] seen;
    expected = scoreboard.line_of(queue);
    seen     = u_context_memory.line(queue);
    if (seen !== expected)
      fail($sformatf("%s: context memory holds %h for evicted queue 0x%03h, expected %h",
                     name, seen, queue, expected));
  endfunction

  // Fills every way of the set with queues of the given tags, one miss at a
  // time, so that no earlier queue of the set stays cached.
  task automatic flush_set(int set, int tags [$]);
    foreach (tags[i]) begin
      push_event(make_queue(set, tags[i]), 32'd0);
      drain($sformatf("flush of set %0d", set));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Workload
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    int unsigned first;
    int unsigned last;
    int unsigned fills;
    real         measured;
    real         drawn_ratio;
    real         miss_ratio;

    start_block(0);
    program_random_policies(0, 256, 25, 6);
    choose_hot_queues();
    u_context_memory.latency_minimum = 96;
    u_context_memory.latency_maximum = 96;

    // resident queues
    for (int s = 0; s < 256; s++) begin
      wait_room(8);
      send(make_queue(s, hot_tag[s]));
    end
    drain("workload warm-up");
    wait_cycles(200);

    // steady state, one miss in 8 x 16 / PEB_DEPTH events
    drawn_ratio = 128.0 / real'(peb_depth);
    miss_deck.delete();
    polling = 1;
    first   = scoreboard.accepted_total + 1000;
    last    = first + 8000;
    fork
      begin
        while (scoreboard.accepted_total + stimulus.size() + 1 < last + 200) begin
          wait_room(6);
          send(draw_miss() ? cold_queue() : hot_queue());
        end
        drain("workload");
      end
      begin
        while (scoreboard.accepted_total < first)
          @(posedge clk);
        fills = u_context_memory.reads;
        while (scoreboard.accepted_total < last)
          @(posedge clk);
        fills = u_context_memory.reads - fills;
      end
    join
    polling = 0;
    wait_cycles(300);

    // rate and miss ratio over the window
    measured   = rate(first, last);
    miss_ratio = real'(last - first) / real'(fills > 0 ? fills : 1);
    $display("workload: %0d events, %0d fills (one in %0.2f, drawn one in %0.2f at PEB_DEPTH %0d), %0d counter reads under load",
             last - first, fills, miss_ratio, drawn_ratio, peb_depth, poll_reads);
    $display("FIGURE cycles_per_verdict %0.3f", measured);
    $display("FIGURE workload_events_per_miss %0.2f", miss_ratio);
    $display("FIGURE counter_read_latency_cycles %0d", poll_latency);
    if (fills == 0 || miss_ratio < 0.9 * drawn_ratio || miss_ratio > 1.1 * drawn_ratio)
      fail($sformatf("workload: one fill in %0.2f events, drawn one in %0.2f", miss_ratio, drawn_ratio));
    check_counters(24);
  endtask

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  task automatic check_register_map();
    int          id;
    int          result;
    logic [31:0] data;
    logic [31:0] expected;
    realtime     fabric_period;

    expect_register(ADDRESS_STATUS, 32'd1, "STATUS");
    expect_register(ADDRESS_CONFIG, 32'(peb_depth), "CONFIG");

    // fabric-side registers answer after exactly one wait state
    for (int i = 0; i < 3; i++) begin
      id = u_ahb.post(1, 2'd2, 0, 16'(4 * i), 3'd2, 3'd0, '0);
      u_ahb.wait_done(id, data, result);
      if (u_ahb.latency(id) < hclk_period * 1.99 || u_ahb.latency(id) > hclk_period * 2.01)
        fail($sformatf("register 0x%04h answered after %0.2f ns, expected one wait state", 4 * i, u_ahb.latency(id)));
    end

    // core-side wait states on a slow fabric clock
    // At 40 ns per hclk cycle the request crossing and the odd core edges end
    // within one hclk cycle, so a policy access waits only for the request
    // register, the two acknowledge synchronizer flops and the hreadyout
    // register. Its data phase must end exactly five hclk edges after the
    // address phase. The gap after each access lets the handshake return to
    // idle before the next one.
    fabric_period = hclk_period;
    hclk_period   = 40.0;
    repeat (2) @(posedge hclk);
    for (int i = 0; i < 4; i++) begin
      expected = (i & 1) ? {30'd0, POLICY_DEFAULT.law_enable, POLICY_DEFAULT.ecn_enable}
                         : {POLICY_DEFAULT.interval, POLICY_DEFAULT.target_ns};
      id = u_ahb.post(1, 2'd2, i >= 2, policy_address(202, i & 1), 3'd2, 3'd0, expected);
      u_ahb.wait_done(id, data, result);
      if (result != RESPONSE_OKAY || (i < 2 && data !== expected))
        fail($sformatf("policy access %0d on a slow hclk gives %h (response %0d)", i, data, result));
      else if (u_ahb.latency(id) < hclk_period * 4.99 || u_ahb.latency(id) > hclk_period * 5.01)
        fail($sformatf("policy access %0d on a slow hclk answered after %0.1f ns, expected four wait states",
                       i, u_ahb.latency(id)));
      u_ahb.forget(id);
      repeat (4) @(posedge hclk);
    end
    hclk_period = fabric_period;
    repeat (2) @(posedge hclk);

    // error responses
    expect_error(16'h000C, 0, 3'd2, "read of an unmapped address");
    expect_error(16'h0800, 0, 3'd2, "read of an unmapped address");
    expect_error(16'h3000, 0, 3'd2, "read of an unmapped address");
    expect_error(16'hFFFC, 0, 3'd2, "read of an unmapped address");
    expect_error(ADDRESS_ID, 1, 3'd2, "write of ID");
    expect_error(ADDRESS_STATUS, 1, 3'd2, "write of STATUS");
    expect_error(ADDRESS_CONFIG, 1, 3'd2, "write of CONFIG");
    expect_error(counter_address(7, 0), 1, 3'd2, "write of PASSED");
    expect_error(counter_address(7, 3), 1, 3'd2, "write of DROPPED_BYTES");
    expect_error(ADDRESS_ID, 0, 3'd0, "byte read of ID");
    expect_error(ADDRESS_ID, 0, 3'd1, "halfword read of ID");
    expect_error(policy_address(9, 0), 1, 3'd1, "halfword write of POLICY_TIME");
    expect_error(policy_address(9, 1) + 16'd2, 0, 3'd2, "unaligned read of POLICY_CTRL");
    expect_error(ADDRESS_CONFIG + 16'd1, 0, 3'd2, "unaligned read of CONFIG");
    expect_policy(9, POLICY_DEFAULT, "after rejected writes");

    // defaults and the interval floor
    expect_policy(201, POLICY_DEFAULT, "default");
    write_policy(200, make_policy(1234, 5, 1, 0));
    expect_policy(200, make_policy(1234, 128, 1, 0), "interval 5");
    write_policy(200, make_policy(7, 127, 0, 1));
    expect_policy(200, make_policy(7, 128, 0, 1), "interval 127");
    write_policy(200, make_policy(65535, 65535, 1, 1));
    expect_policy(200, make_policy(65535, 65535, 1, 1), "largest values");
    write_policy(200, make_policy(0, 128, 0, 0));
    expect_policy(200, make_policy(0, 128, 0, 0), "zero target");
    u_ahb.write(policy_address(200, 1), 32'hFFFF_FFFC, result);
    expect_register(policy_address(200, 1), 32'd0, "POLICY_CTRL reserved bits");
    scoreboard.set_policy(200, make_policy(0, 128, 0, 0));
    expect_register(counter_address(200, 0), 32'd0, "PASSED of an idle function");

    // IDLE and BUSY inside an incrementing burst
    id = u_ahb.post(1, 2'd2, 0, ADDRESS_ID, 3'd2, 3'd1, '0);
    void'(u_ahb.post(1, 2'd1, 0, ADDRESS_STATUS, 3'd2, 3'd1, '0));
    void'(u_ahb.post(1, 2'd3, 0, ADDRESS_STATUS, 3'd2, 3'd1, '0));
    void'(u_ahb.post(1, 2'd0, 0, ADDRESS_CONFIG, 3'd2, 3'd0, '0));
    u_ahb.wait_done(id, data, result);
    if (result != RESPONSE_OKAY || data != ID_VALUE)
      fail($sformatf("burst read of ID gives %h (response %0d)", data, result));
    u_ahb.wait_done(id + 2, data, result);
    if (result != RESPONSE_OKAY || data[0] !== 1'b1)
      fail($sformatf("burst read of STATUS gives %h (response %0d)", data, result));
    u_ahb.wait_done(id + 3, data, result);
  endtask

  // ---------------------------------------------------------------------------
  // Hit latency
  // ---------------------------------------------------------------------------
  task automatic test_hit_latency();
    int queues [$];
    int worst;
    int miss;

    start_block(0);

    for (int i = 0; i < 8; i++)
      queues.push_back(make_queue(17 * i + 3, i));
    write_policy(function_of(queues[0]), make_policy(500, 128, 1, 1));
    write_policy(function_of(queues[1]), make_policy(500, 128, 0, 0));
    for (int i = 2; i < 8; i++)
      write_policy(function_of(queues[i]), make_policy(500, 128, 0, 1));

    // fills first, then isolated hits on both edge parities
    miss = 0;
    foreach (queues[i]) begin
      push_event(queues[i], 32'd100);
      drain("first events");
      if (scoreboard.last_latency > miss)
        miss = scoreboard.last_latency;
    end
    wait_cycles(200);

    u_ahb.random_attributes = 1;
    worst = 0;
    for (int round = 0; round < 48; round++) begin
      wait_cycles(24);
      while ((cycle & 1) != (round & 1))
        @(posedge clk);
      push_event(queues[round % 8], (round % 3 == 0) ? 32'd2000 : 32'd100);
      drain("isolated hits");
      if (scoreboard.last_latency > worst)
        worst = scoreboard.last_latency;
    end
    u_ahb.random_attributes = 0;
    wait_cycles(40);

    $display("hit_latency: longest miss %0d cycles", miss);
    $display("FIGURE hit_latency_cycles %0d", worst);

    test_leaving_dropping();
    test_busy_queue();
    test_lookup_rate();
    check_counters(16);
  endtask

  // ---------------------------------------------------------------------------
  // One queue back to back
  // ---------------------------------------------------------------------------
  task automatic run_queue(int queue, int count, logic [31:0] sojourn);
    for (int i = 0; i < count; i++) begin
      wait_room(6);
      push_event(queue, sojourn);
    end
    drain($sformatf("queue 0x%03h", queue));
  endtask

  task automatic test_same_queue();
    int fresh;
    int busy;
    int saturated;
    int marked;
    int disabled;

    start_block(0);
    fresh     = make_queue(5, 1);
    busy      = make_queue(6, 2);
    saturated = make_queue(7, 3);
    marked    = make_queue(8, 4);
    disabled  = make_queue(9, 5);
    write_policy(function_of(fresh), make_policy(500, 128, 0, 1));
    write_policy(function_of(busy), make_policy(500, 128, 0, 1));
    write_policy(function_of(saturated), make_policy(500, 128, 0, 1));
    write_policy(function_of(marked), make_policy(800, 150, 1, 1));
    write_policy(function_of(disabled), make_policy(500, 128, 0, 0));

    // from an idle line into dropping, out, and back in while recent
    run_queue(fresh, 2600, 32'd1500);
    run_queue(fresh, 100, 32'd100);
    run_queue(fresh, 2000, 32'd1500);

    // a busy queue with verdict stalls
    stall_per_mille = 20;
    stall_minimum   = 20;
    stall_maximum   = 200;
    set_memory(busy, dropping_line(1000, 900, 2072, 300));
    run_queue(busy, 800, 32'd2000);
    stall_per_mille = 0;

    // count at its ceiling with the smallest interval
    set_memory(saturated, dropping_line(65530, 65000, 256, 40));
    run_queue(saturated, 500, 32'd2000);
    set_memory(marked, dropping_line(300, 100, 3783, 200));
    run_queue(marked, 400, 32'd2000);

    // law disabled: the line must come back unchanged
    set_memory(disabled, dropping_line(20, 10, 14654, 100));
    run_queue(disabled, 200, 32'd5000);

    wait_cycles(100);
    evict(saturated);
    evict(marked);
    evict(disabled);
    evict(busy);
    evict(fresh);

    test_retirement_race();
    check_counters(16);
  endtask

  // ---------------------------------------------------------------------------
  // Retirement against a lookup on the MSHR line
  // ---------------------------------------------------------------------------
  // Each queue misses alone, and its second event is placed one edge later
  // than for the queue before, counted from the fill response. One of them is
  // then looked up on the first edge that sees the replayed line.
  task automatic test_retirement_race();
    int          queues [$];
    int          queue;
    int          placed [$];
    int          replayed;
    longint      fill;
    logic [31:0] latest;

    write_policy(function_of(make_queue(65, 6)), make_policy(500, 128, 0, 1));
    write_policy(function_of(make_queue(92, 6)), make_policy(500, 128, 0, 1));
    u_context_memory.latency_minimum = 30;
    u_context_memory.latency_maximum = 30;

    // first event below target, second the first above it
    replayed = -1;
    for (int offset = 1; offset <= 28; offset++) begin
      queue = make_queue(64 + offset, 6);
      queues.push_back(queue);
      track(queue);
      push_event(queue, 32'd100);
      wait_response(queue, "retirement race");
      fill = response_cycle[queue];
      push_on_edge(queue, 32'd2000, fill + offset);
      drain("retirement race");
      if (timings[queue].size() == 2) begin
        placed.push_back(int'(timings[queue][1].accepted - fill));
        replayed = int'(timings[queue][0].answered - fill);
      end
    end
    if (placed.size() > 0)
      $display("retirement race: first verdict at fill + %0d cycles, second events at fill + %0d to %0d",
               replayed, placed[0], placed[$]);

    // one interval later, above target again
    latest = accepted_now[queues[$]];
    while (clock_time() - latest < 32'd4200)
      @(posedge clk);
    foreach (queues[i])
      push_event(queues[i], 32'd2000);
    drain("retirement race, third events");
    foreach (queues[i])
      if (timings[queues[i]].size() != 3 || timings[queues[i]][2].verdict !== VERDICT_DROP)
        fail($sformatf("retirement race, second event at fill + %0d: third event of queue 0x%03h not a drop",
                       i + 1, queues[i]));

    // the line written back on eviction
    foreach (queues[i]) begin
      evict(queues[i]);
      expect_written_back(queues[i], "retirement race");
    end
  endtask

  // ---------------------------------------------------------------------------
  // One busy queue after its first miss
  // ---------------------------------------------------------------------------
  function automatic int latency_of(timing_t record);
    return int'(record.answered - record.accepted);
  endfunction

  // Checks the latency of every event accepted from edge from on, and returns
  // the largest.
  function automatic int latest_latency(int queue, longint from, int limit, string name);
    int worst;
    int misses;
    worst  = 0;
    misses = 0;
    foreach (timings[queue][i]) begin
      if (timings[queue][i].accepted < from)
        continue;
      if (latency_of(timings[queue][i]) > worst)
        worst = latency_of(timings[queue][i]);
      if (latency_of(timings[queue][i]) > limit) begin
        if (misses == 0)
          fail($sformatf("%s: event of queue 0x%03h accepted at cycle %0d answered after %0d cycles, limit %0d",
                         name, queue, timings[queue][i].accepted, latency_of(timings[queue][i]), limit));
        misses++;
      end
    end
    if (misses > 1)
      fail($sformatf("%s: %0d events of queue 0x%03h over %0d cycles", name, misses, queue, limit));
    return worst;
  endfunction

  function automatic string latency_counts(int queue, longint from);
    int    counts [int];
    string text;
    foreach (timings[queue][i])
      if (timings[queue][i].accepted >= from)
        counts[latency_of(timings[queue][i])]++;
    text = "";
    foreach (counts[latency])
      text = {text, $sformatf(" %0d at %0d,", counts[latency], latency)};
    return text.substr(0, text.len() - 2);
  endfunction

  // Cycles from edge from to the first event after which every latency is
  // within six cycles.
  function automatic int drain_point(int queue, longint from);
    int point;
    point = -1;
    foreach (timings[queue][i]) begin
      if (latency_of(timings[queue][i]) > 6)
        point = -1;
      else if (point < 0)
        point = int'(timings[queue][i].accepted - from);
    end
    return point;
  endfunction

  task automatic test_busy_queue();
    int     queues [$];
    int     steady;
    int     saturated;
    int     worst;
    int     limit;
    int     backlog_after_fill;
    int     backlog_at_end;
    longint start;
    longint fill;
    longint stream_end;

    steady    = make_queue(30, 7);
    saturated = make_queue(46, 8);
    write_policy(function_of(steady), make_policy(500, 128, 0, 1));
    write_policy(function_of(saturated), make_policy(500, 3125, 0, 1));
    u_context_memory.latency_minimum = 96;
    u_context_memory.latency_maximum = 96;

    // One event every four cycles. The events parked during the fill drain at
    // a net one per four cycles, in about 100 cycles, and every later event is
    // a hit on the MSHR line. Halfway the stream moves one cycle, to the other
    // edge parity.
    set_memory(steady, dropping_line(300, 200, 3783, 500));
    track(steady);
    start = cycle + 2;
    for (int i = 0; i < 400; i++)
      push_on_edge(steady, 32'd2000, start + 4 * i + i / 200);
    drain("busy queue");
    fill  = response_cycle[steady];
    limit = 6;
    if (timings[steady].size() != 400)
      fail($sformatf("busy queue: %0d of 400 events timed", timings[steady].size()));
    worst = latest_latency(steady, fill + 200, limit, "busy queue");
    $display("busy queue: backlog drained %0d cycles after the fill, latencies after it:%s",
             drain_point(steady, fill), latency_counts(steady, fill + 200));
    $display("FIGURE busy_queue_latency_cycles %0d", worst);

    // One event every two cycles, the lookup rate. After the fill the backlog
    // must stay level, and once the parked events have been replayed every
    // event is a line hit. Lookups of the queue are retried while its parked
    // events replay, one every two cycles, so intake stops for up to
    // 2 x PEB_DEPTH cycles after the fill. The level is taken after that.
    track(saturated);
    backlog_after_fill = -1;
    for (int i = 0; i < 300; i++) begin
      repeat (2) @(posedge clk);
      push_event(saturated, 32'd2000);
      if (backlog_after_fill < 0 && response_cycle.exists(saturated) &&
          cycle >= response_cycle[saturated] + 2 * peb_depth + 40)
        backlog_after_fill = stimulus.size();
    end
    backlog_at_end = stimulus.size();
    stream_end     = cycle;
    $display("queue at the lookup rate: backlog %0d then %0d events", backlog_after_fill, backlog_at_end);
    if (backlog_after_fill < 0 || backlog_at_end > backlog_after_fill + 4)
      fail($sformatf("queue at the lookup rate: events waiting for intake grew from %0d to %0d",
                     backlog_after_fill, backlog_at_end));

    // at one event per four cycles the backlog of about 50 events drains in
    // about 200 cycles
    for (int i = 0; i < 200; i++) begin
      repeat (4) @(posedge clk);
      push_event(saturated, 32'd2000);
    end
    drain("queue at the lookup rate");
    limit = 6;
    worst = latest_latency(saturated, stream_end + 400, limit, "queue at the lookup rate, after the drain");
    $display("queue at the lookup rate: drained %0d cycles after the stream, largest latency after the drain %0d",
             drain_point(saturated, stream_end), worst);
    $display("queue at the lookup rate: latencies after the drain:%s", latency_counts(saturated, stream_end + 400));

    // a cache hit again once idle
    wait_cycles(100);
    start = cycle;
    push_event(saturated, 32'd2000);
    drain("queue at the lookup rate, alone");
    void'(latest_latency(saturated, start, limit, "queue at the lookup rate, alone"));

    queues.push_back(saturated);
    worst = check_hits(queues, backlog_end(queues), cycle, "queue at the lookup rate");
    $display("queue at the lookup rate: largest latency after the parked events %0d cycles", worst);
  endtask

  // ---------------------------------------------------------------------------
  // Hits behind other events
  // ---------------------------------------------------------------------------
  localparam int EVENT_FIFO_DEPTH = 4;

  function automatic void merge_timings(int queues [$], ref timing_t records [$]);
    records.delete();
    foreach (queues[i])
      foreach (timings[queues[i]][j])
        records.push_back(timings[queues[i]][j]);
    records.sort() with (item.accepted);
  endfunction

  // Last verdict of an event accepted before the fill of its queue.
  function automatic longint backlog_end(int queues [$]);
    longint last;
    last = 0;
    foreach (queues[i])
      foreach (timings[queues[i]][j])
        if (response_cycle.exists(queues[i]) && timings[queues[i]][j].accepted <= response_cycle[queues[i]] &&
            timings[queues[i]][j].answered > last)
          last = timings[queues[i]][j].answered;
    return last;
  endfunction

  // A hit answers within 6 edges, plus two cycles for each earlier event still
  // in the event FIFO at its transfer. A hit leaves 4 edges after its lookup,
  // so an earlier event counts as waiting when its verdict left more than 4
  // edges after the transfer. Events parked elsewhere would count as well,
  // which the FIFO depth caps. Checks the events accepted after after_edge and
  // before before_edge, and returns the largest latency.
  function automatic int check_hits(int queues [$], longint after_edge, longint before_edge, string name);
    timing_t records [$];
    int      ahead;
    int      limit;
    int      worst;
    int      misses;
    merge_timings(queues, records);
    worst  = 0;
    misses = 0;
    foreach (records[i]) begin
      if (records[i].accepted <= after_edge || records[i].accepted >= before_edge)
        continue;
      ahead = 0;
      for (int j = (i > 64) ? i - 64 : 0; j < i; j++)
        if (records[j].answered > records[i].accepted + 4)
          ahead++;
      if (ahead > EVENT_FIFO_DEPTH)
        ahead = EVENT_FIFO_DEPTH;
      limit = 6 + 2 * ahead;
      if (latency_of(records[i]) > worst)
        worst = latency_of(records[i]);
      if (latency_of(records[i]) > limit) begin
        if (misses == 0)
          fail($sformatf("%s: event of cycle %0d answered after %0d cycles, hit limit %0d with %0d ahead in the event FIFO",
                         name, records[i].accepted, latency_of(records[i]), limit, ahead));
        misses++;
      end
    end
    if (misses > 1)
      fail($sformatf("%s: %0d events over the hit limit", name, misses));
    return worst;
  endfunction

  // ---------------------------------------------------------------------------
  // Queues at the lookup rate after a miss
  // ---------------------------------------------------------------------------
  // Uncached queues share the lookup edges in turn, one event on every edge.
  // Once the events parked during the fill have been replayed, every event is
  // a hit on its MSHR line, also after a pause that empties the event FIFO.
  task automatic lookup_rate_round(int first_set, int count, int latency);
    int      queues [$];
    int      checked;
    int      worst;
    longint  start;
    longint  settled;
    timing_t alone;
    string   name;

    name = $sformatf("%0d queues at the lookup rate, fill after %0d cycles", count, latency);
    if (count == 1)
      name = $sformatf("one queue at the lookup rate, fill after %0d cycles", latency);
    for (int i = 0; i < count; i++) begin
      queues.push_back(make_queue(first_set + i, 11));
      track(queues[i]);
    end
    u_context_memory.latency_minimum = latency;
    u_context_memory.latency_maximum = latency;
    u_context_memory.ready_percent   = 100;

    start = cycle + 4;
    for (int i = 0; i < 400 + latency / 2; i++)
      push_on_edge(queues[i % count], 32'd2000, start + 2 * i);
    while (stimulus.size() > 0 || presenting)
      @(posedge clk);
    wait_cycles(16);
    push_on_edge(queues[0], 32'd2000, cycle + 2);
    drain(name);

    settled = backlog_end(queues);
    alone   = timings[queues[0]][$];
    checked = 0;
    foreach (queues[i])
      foreach (timings[queues[i]][j])
        if (timings[queues[i]][j].accepted > settled && timings[queues[i]][j].accepted < alone.accepted)
          checked++;
    if (checked < 300)
      fail($sformatf("bench: %s: only %0d events after the parked ones", name, checked));
    worst = check_hits(queues, settled, alone.accepted, name);
    $display("%s: parked events answered %0d cycles after the first fill, %0d later events, largest latency %0d",
             name, settled - response_cycle[queues[0]], checked, worst);
    if (latency_of(alone) > 6)
      fail($sformatf("%s: event after a 16-cycle pause, with the event FIFO empty, answered after %0d cycles, limit 6",
                     name, latency_of(alone)));
  endtask

  task automatic test_lookup_rate();
    write_policy(189, make_policy(500, 3125, 0, 1));
    lookup_rate_round(208, 1, 30);
    lookup_rate_round(209, 2, 5);
    lookup_rate_round(211, 3, 96);
    lookup_rate_round(214, 4, 30);
  endtask

  // ---------------------------------------------------------------------------
  // Hits after a queue leaves dropping
  // ---------------------------------------------------------------------------
  // A drop is followed on the next lookup edge by a sojourn just below target,
  // so the queue leaves dropping while the drop's increment is still pending.
  // The next event cannot enter dropping and must not wait for the increment.
  task automatic test_leaving_dropping();
    int          queues [$];
    int          cached [$];
    int          functions [$];
    policy_t     values [$];
    logic [31:0] sojourns [$];
    logic [31:0] third;
    longint      transfer;
    longint      first;
    longint      last;
    int          reads;
    int          limit;
    int          late;

    for (int i = 0; i < 4; i++) begin
      queues.push_back(make_queue(200 + i, 9));
      set_memory(queues[i], dropping_line(16'd300, 16'd200, 16'd3783, -50));
      track(queues[i]);
    end
    write_policy(function_of(queues[0]), make_policy(500, 128, 0, 1));
    u_context_memory.latency_minimum = 8;
    u_context_memory.latency_maximum = 30;
    foreach (queues[i])
      push_event(queues[i], 32'd510);
    drain("queues about to leave dropping");
    wait_cycles(600);

    // drop, leave, then one event every lookup edge on both edge parities
    foreach (queues[i]) begin
      third = (i < 2) ? 32'd400 : 32'd501;
      sojourns.delete();
      sojourns.push_back(32'd510);
      sojourns.push_back(32'd499);
      for (int k = 2; k < 12; k++)
        sojourns.push_back(third);
      transfer = cycle + 8;
      if ((transfer & 1) != (i & 1))
        transfer++;
      foreach (sojourns[k])
        push_on_edge(queues[i], sojourns[k], transfer + 2 * k);
      drain("leaving dropping");
      if (timings[queues[i]].size() != 13 || timings[queues[i]][1].verdict != VERDICT_DROP ||
          timings[queues[i]][2].verdict != VERDICT_PASS) begin
        fail($sformatf("bench: queue 0x%03h did not drop and then leave dropping", queues[i]));
        continue;
      end
      late = 0;
      for (int k = 1; k < 13; k++) begin
        if (timings[queues[i]][k].accepted != transfer + 2 * (k - 1)) begin
          fail($sformatf("bench: event %0d of queue 0x%03h accepted at cycle %0d, placed for %0d",
                         k, queues[i], timings[queues[i]][k].accepted, transfer + 2 * (k - 1)));
        end else if (latency_of(timings[queues[i]][k]) > 6) begin
          if (late == 0)
            fail($sformatf("leaving dropping: hit latency %0d edges, limit 6, %0d cycles after a drop (queue 0x%03h, %0d ns)",
                           latency_of(timings[queues[i]][k]), 2 * (k - 1), queues[i], sojourns[k - 1]));
          late++;
        end
      end
      if (late > 1)
        fail($sformatf("leaving dropping: %0d of the 11 events after the drop of queue 0x%03h over 6 edges",
                       late, queues[i]));
    end

    // 200 cached queues, each taking a drop and two events below target on
    // consecutive lookup edges, with the event FIFO kept full
    for (int s = 0; s < 200; s++) begin
      cached.push_back(make_queue(s, 10));
      set_memory(cached[s], dropping_line(16'd300, 16'd200, 16'd3783, -50));
      track(cached[s]);
    end
    for (int f = function_of(cached[0]); f <= function_of(cached[$]); f++) begin
      functions.push_back(f);
      values.push_back(make_policy(500, 128, 0, 1));
    end
    write_policies(functions, values);
    foreach (cached[s]) begin
      wait_room(8);
      push_event(cached[s], 32'd510);
    end
    drain("cached queues about to leave dropping");
    wait_cycles(600);

    reads = u_context_memory.reads;
    foreach (cached[s]) begin
      push_event(cached[s], 32'd1000);
      push_event(cached[s], 32'd100);
      push_event(cached[s], 32'd50);
    end
    drain("leaving dropping at the lookup rate");
    if (u_context_memory.reads != reads)
      fail($sformatf("bench: %0d misses among the cached queues", u_context_memory.reads - reads));

    // The first verdict leaves within one hit latency of the first transfer and
    // each later one two cycles after the one before, so the span gets no
    // other allowance.
    first = cycle;
    last  = 0;
    foreach (cached[s]) begin
      if (timings[cached[s]].size() != 4 || timings[cached[s]][1].verdict != VERDICT_DROP) begin
        fail($sformatf("bench: cached queue 0x%03h did not drop", cached[s]));
        continue;
      end
      if (timings[cached[s]][1].accepted < first)
        first = timings[cached[s]][1].accepted;
      if (timings[cached[s]][3].answered > last)
        last = timings[cached[s]][3].answered;
    end
    limit = 2 * (3 * cached.size() - 1) + 6;
    $display("leaving dropping: %0d verdicts %0d cycles after the first transfer (%0.3f cycles per verdict)",
             3 * cached.size(), last - first, real'(last - first) / real'(3 * cached.size()));
    if (last - first > limit)
      fail($sformatf("leaving dropping: %0d verdicts took %0d cycles, at one verdict every two cycles at most %0d",
                     3 * cached.size(), last - first, limit));
    void'(check_hits(cached, first - 1, cycle, "leaving dropping at the lookup rate"));
  endtask

  // ---------------------------------------------------------------------------
  // Set conflicts, retirement under hit writes, pending-event overflow
  // ---------------------------------------------------------------------------
  task automatic test_set_conflict();
    int      flood [$];
    int      retiring;
    int      overflow;
    int      conflict [$];
    longint  flood_end;
    longint  next_retiring;

    start_block(0);

    // Every set is still empty, so each first miss takes the same way. The
    // flood of hits then writes that way on every odd edge while the
    // retiring queue needs it.
    for (int s = 0; s < 48; s++)
      flood.push_back(make_queue(s, 1));
    retiring = make_queue(100, 2);
    for (int f = function_of(flood[0]); f <= function_of(flood[$]); f++)
      write_policy(f, make_policy(500, 128, 0, 1));
    write_policy(function_of(retiring), make_policy(500, 128, 0, 1));
    foreach (flood[i])
      push_event(flood[i], 32'd100);
    drain("flood fills");
    wait_cycles(300);

    u_context_memory.latency_minimum = 40;
    u_context_memory.latency_maximum = 96;
    set_memory(retiring, dropping_line(50, 40, 9268, 400));
    push_event(retiring, 32'd2000);
    flood_end         = cycle + 1500;
    next_retiring = cycle + 60;
    while (cycle < flood_end) begin
      wait_room(3);
      if (cycle >= next_retiring) begin
        push_event(retiring, 32'd2000);
        next_retiring = cycle + $urandom_range(70, 10);
      end else begin
        push_event(flood[$urandom_range(flood.size() - 1)], 32'd100);
      end
    end
    drain("retirement under hit writes");
    evict(retiring);

    // more events to one uncached queue than there are pending-event entries
    overflow = make_queue(150, 7);
    write_policy(function_of(overflow), make_policy(300, 128, 1, 1));
    set_memory(overflow, dropping_line(10, 2, 20724, 50));
    u_context_memory.latency_minimum = 96;
    stall_per_mille = 5;
    for (int i = 0; i < 3 * peb_depth + 10; i++)
      push_event(overflow, 32'd1000);
    drain("pending-event overflow");
    stall_per_mille = 0;

    // eight queues per set in four sets
    for (int s = 200; s < 204; s++)
      for (int t = 0; t < 8; t++)
        conflict.push_back(make_queue(s, t));
    foreach (conflict[i])
      if (i % 3 != 0)
        set_memory(conflict[i], dropping_line(16'(20 * i + 2), 16'(5 * i), 16'(60000 - 1500 * i), 200 * i));
    for (int f = 0; f < 256; f++)
      if (scoreboard.policies[f] == POLICY_DEFAULT && (f & 15) == 12)
        write_policy(f, random_policy(30, 5));
    u_context_memory.latency_minimum = 4;
    u_context_memory.ready_percent   = 70;
    sink_percent    = 80;
    stall_per_mille = 3;
    for (int i = 0; i < 3000; i++) begin
      wait_room(4);
      send(conflict[$urandom_range(conflict.size() - 1)]);
    end
    drain("set conflicts");
    stall_per_mille = 0;
    sink_percent    = 100;

    test_retirement_writes();
    test_full_set();
    test_hit_write_exclusion();
    check_counters(16);
  endtask

  // ---------------------------------------------------------------------------
  // Retirement write against hit writes of other sets
  // ---------------------------------------------------------------------------
  // The hits fill every lookup edge, so their verdicts leave two cycles apart
  // and a skipped lookup edge shows as a gap of four. A retirement cannot be
  // refused before its fill has been taken and its replay has written the
  // line, seven edges after an odd edge, so the skip after 16 refusals cannot
  // leave a gap before fill + 8 + 32.
  localparam int REFUSALS_BEFORE_SKIP = 16;

  task automatic check_refusal_skips(int hitters [$], longint fills [$]);
    longint answered [$];
    longint gap;
    foreach (hitters[i])
      foreach (timings[hitters[i]][j])
        answered.push_back(timings[hitters[i]][j].answered);
    answered.sort();
    foreach (fills[f]) begin
      if (fills[f] < 0)
        continue;
      gap = -1;
      for (int j = 0; j + 1 < answered.size() && gap < 0; j++)
        if (answered[j] >= fills[f] && answered[j + 1] - answered[j] > 2)
          gap = answered[j] + 2 - fills[f];
      $display("retirement under hits: first skipped lookup %0d cycles after fill %0d", gap, f);
      if (gap >= 0 && gap < 8 + 2 * REFUSALS_BEFORE_SKIP)
        fail($sformatf("retirement under hits: lookup edge skipped %0d cycles after the fill of retiring queue %0d",
                       gap, f));
    end
  endtask

  // Each hitting and each retiring queue sits alone in an empty set, so all of
  // them use the same way SRAM. Hits keep that way busy at every lookup edge
  // while each retiring queue misses, fills and retires.
  task automatic test_retirement_writes();
    int      hitters [$];
    int      retiring [$];
    int      functions [$];
    policy_t values [$];
    longint  flood_end;
    longint  fills [$];

    for (int s = 104; s < 136; s++)
      hitters.push_back(make_queue(s, 3));
    for (int s = 160; s < 168; s++)
      retiring.push_back(make_queue(s, 5));
    foreach (hitters[i])
      if (i % 16 == 0 || i == hitters.size() - 1)
        functions.push_back(function_of(hitters[i]));
    functions.push_back(function_of(retiring[0]));
    foreach (functions[i])
      values.push_back(make_policy(500, 128, 0, 1));
    write_policies(functions, values);
    foreach (hitters[i])
      set_memory(hitters[i], dropping_line(16'(200 + 40 * i), 16'd150, 16'(4633 - 50 * i), 100 + 10 * i));
    foreach (retiring[i])
      set_memory(retiring[i], dropping_line(16'(1000 + 300 * i), 16'd900, 16'(2072 - 60 * i), -50));
    u_context_memory.latency_minimum = 40;
    u_context_memory.latency_maximum = 96;
    u_context_memory.ready_percent   = 100;
    foreach (hitters[i])
      push_event(hitters[i], 32'd2000);
    drain("hitting queues");

    // one retiring miss every 240 cycles under a flood of hits
    foreach (hitters[i])
      track(hitters[i]);
    foreach (retiring[i]) begin
      wait_room(3);
      push_event(retiring[i], 32'd2000);
      flood_end = cycle + ((i == retiring.size() - 1) ? 540 : 240);
      while (cycle < flood_end) begin
        wait_room(3);
        push_event(hitters[$urandom_range(hitters.size() - 1)], 32'd2000);
      end
      fills.push_back(response_cycle.exists(retiring[i]) ? response_cycle[retiring[i]] : -1);
    end
    drain("retirement under hits of other sets");
    check_refusal_skips(hitters, fills);

    // later events, then the lines written back
    foreach (retiring[i]) begin
      push_event(retiring[i], 32'd2000);
      push_event(retiring[i], 32'd2000);
    end
    drain("retired queues");
    foreach (retiring[i]) begin
      evict(retiring[i]);
      expect_written_back(retiring[i], "retirement under hits of other sets");
    end
    foreach (hitters[i]) begin
      evict(hitters[i]);
      expect_written_back(hitters[i], "hits during retirements");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Fifth queue of a set with every way held by an MSHR
  // ---------------------------------------------------------------------------
  // Four older queues fill the set. Four newer ones evict them and hold MSHRs
  // on all four ways, and the fifth is retried until one retires. Every queue
  // is above target, so a stale or misdirected write-back changes later
  // verdicts.
  task automatic test_full_set();
    int      older [$];
    int      newer [$];
    int      fifth;
    int      every [$];
    int      flush [$];
    int      functions [$];
    policy_t values [$];

    for (int t = 0; t < 4; t++) begin
      newer.push_back(make_queue(8'h55, t));
      older.push_back(make_queue(8'h55, t + 5));
    end
    fifth = make_queue(8'h55, 4);
    every = {newer, older};
    every.push_back(fifth);
    foreach (every[i]) begin
      functions.push_back(function_of(every[i]));
      values.push_back(make_policy(500, 128, 0, 1));
      set_memory(every[i], dropping_line(16'(400 + 100 * i), 16'd300, 16'(3277 - 100 * i), 30 * i - 40));
    end
    write_policies(functions, values);
    u_context_memory.latency_minimum = 96;
    u_context_memory.latency_maximum = 96;
    u_context_memory.ready_percent   = 100;

    foreach (older[i])
      push_event(older[i], 32'd2000);
    drain("older queues of the set");

    // hits on the older queues, then four misses that take every way
    for (int k = 0; k < 3; k++)
      foreach (older[i])
        push_event(older[i], 32'd2000);
    for (int k = 0; k < 3; k++)
      foreach (newer[i])
        push_event(newer[i], 32'd2000);

    // the fifth queue waits, and so does everything behind it
    for (int k = 0; k < 3; k++)
      push_event(fifth, 32'd2000);
    foreach (newer[i])
      push_event(newer[i], 32'd2000);
    foreach (older[i])
      push_event(older[i], 32'd2000);
    drain("fifth queue of a full set");

    for (int t = 9; t < 13; t++)
      flush.push_back(t);
    flush_set(8'h55, flush);
    foreach (every[i])
      expect_written_back(every[i], "fifth queue of a full set");
  endtask

  // ---------------------------------------------------------------------------
  // Victim choice against pending hit writes
  // ---------------------------------------------------------------------------
  // Three queues hold three ways of an empty set and a held fill holds the
  // fourth. Hits on the three cached queues on consecutive lookup edges leave
  // no way allocatable, so the miss behind them must wait. Each round puts a
  // different cached queue second, because the ways they occupy are not known.
  task automatic test_hit_write_exclusion();
    int      functions [$];
    policy_t values [$];
    int      order [3][3] = '{'{1, 0, 2}, '{2, 1, 0}, '{0, 2, 1}};
    int      set;
    int      cached [$];
    int      holder;
    int      missing;
    int      flush [$];

    for (int tag = 0; tag < 12; tag++) begin
      functions.push_back(function_of(make_queue(8'hE0, tag)));
      values.push_back(make_policy(500, 128, 0, 1));
    end
    write_policies(functions, values);
    u_context_memory.latency_minimum = 10;
    u_context_memory.latency_maximum = 40;
    u_context_memory.ready_percent   = 100;

    for (int round = 0; round < 3; round++) begin
      set = 8'hE0 + round;
      cached.delete();
      for (int tag = 0; tag < 3; tag++) begin
        cached.push_back(make_queue(set, tag));
        push_event(cached[tag], 32'd100);
        drain("exclusion set-up");
      end
      wait_cycles(60);

      // the fourth way waits for a fill
      holder  = make_queue(set, 3);
      missing = make_queue(set, 4);
      u_context_memory.hold(holder);
      push_event(holder, 32'd100);
      wait_cycles(30);

      // three hit writes in flight, then the miss
      for (int i = 0; i < 3; i++)
        push_event(cached[order[round][i]], 32'd2000);
      push_event(missing, 32'd2000);
      wait_cycles(60);
      u_context_memory.end_holds();
      drain("miss behind pending hit writes");

      for (int tag = 5; tag < 9; tag++)
        flush.push_back(tag);
      flush_set(set, flush);
      flush.delete();
      foreach (cached[i])
        expect_written_back(cached[i], "miss behind pending hit writes");
      expect_written_back(holder, "miss behind pending hit writes");
      expect_written_back(missing, "miss behind pending hit writes");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Bursts and policy rewrites under parked events
  // ---------------------------------------------------------------------------
  task automatic test_bursts();
    int unsigned first;
    int unsigned last;
    int          queue;
    int          parked;
    policy_t     old_policy;
    policy_t     new_policy;

    start_block(0);
    program_random_policies(0, 256, 25, 6);
    choose_hot_queues();
    u_context_memory.latency_minimum = 96;
    u_context_memory.latency_maximum = 96;
    for (int s = 0; s < 256; s++) begin
      wait_room(8);
      send(make_queue(s, hot_tag[s]));
    end
    drain("bursts warm-up");

    first = scoreboard.accepted_total + 400;
    last  = first + 2400;
    while (scoreboard.accepted_total + stimulus.size() + 1 < last + 100) begin
      queue = ($urandom_range(7) == 0) ? cold_queue() : hot_queue();
      for (int i = 0; i < 8; i++) begin
        wait_room(8);
        send(queue);
      end
    end
    drain("bursts");
    $display("FIGURE bursts_cycles_per_verdict %0.3f", rate(first, last));

    // Events parked behind a fill keep the policy read at their lookup. The
    // queue must not have been used yet, so that its first event misses.
    parked = make_queue(77, 9);
    while (scoreboard.lines.exists(parked))
      parked = (parked + 16) & 12'hFFF;
    old_policy  = make_policy(500, 128, 1, 1);
    new_policy  = make_policy(900, 3125, 0, 1);
    write_policy(function_of(parked), old_policy);
    set_memory(parked, dropping_line(400, 100, 3277, -100));
    for (int i = 0; i < 6; i++)
      push_event(parked, 32'd2000);
    while (presenting || stimulus.size() > 0)
      @(posedge clk);
    wait_cycles(20);
    if (scoreboard.outstanding.size() != 6)
      fail("bench: the events meant to park behind a fill were answered before it");
    write_policy(function_of(parked), new_policy);
    for (int i = 0; i < 30; i++)
      push_event(parked, 32'd2000);
    drain("policy rewrite under parked events");
    expect_policy(function_of(parked), new_policy, "rewritten");

    test_parked_pair();
    check_counters(24);
  endtask

  // ---------------------------------------------------------------------------
  // Two parked events of one queue that meet the lower bound
  // ---------------------------------------------------------------------------
  // Both events park behind the fill of their queue. The first drops on its
  // replay, and the second replays two edges later with a now already past the
  // first one's now + 16 ns. Hits of other queues take every lookup edge.
  task automatic test_parked_pair();
    int          counts [8] = '{2000, 4000, 6000, 16000, 16000, 65000, 4000, 6000};
    int          gaps   [8] = '{60, 60, 60, 20, 40, 20, 80, 40};
    int          queues [$];
    int          functions [$];
    policy_t     values [$];
    int          set;
    int          queue;
    int          drops;
    int          passes;
    logic [15:0] rec;

    traffic_pool.delete();
    for (int s = 0; s < 256; s++)
      if (s < 8'h90 || s > 8'h97)
        traffic_pool.push_back(make_queue(s, hot_tag[s]));
    for (int j = 0; j < 8; j++) begin
      set   = 8'h90 + j;
      queue = make_queue(set, hot_tag[set] + 8);
      while (scoreboard.lines.exists(queue))
        queue = make_queue(set, (queue >> 8) + 1);
      queues.push_back(queue);
      functions.push_back(function_of(queue));
      values.push_back(make_policy(500, 128, 0, 1));
    end
    write_policies(functions, values);
    foreach (queues[j]) begin
      rec = 16'($rtoi(65536.0 / $sqrt(real'(counts[j]))));
      set_memory(queues[j], dropping_line(16'(counts[j]), 16'(counts[j] - 10), rec, -50));
      track(queues[j]);
    end
    u_context_memory.latency_minimum = 96;
    u_context_memory.latency_maximum = 96;
    traffic_depth = 3;
    traffic_on    = 1;
    wait_cycles(100);

    foreach (queues[j]) begin
      push_event(queues[j], 32'd2000);
      while (arriving[queues[j]].size() == 0)
        @(posedge clk);
      while (clock_time() - arriving[queues[j]][0].now < 32'(gaps[j]))
        @(posedge clk);
      push_event(queues[j], 32'd2000);
      wait_cycles(200);
    end
    traffic_on = 0;
    drain("parked pairs");

    // both parked, then one more event on the line they left
    drops  = 0;
    passes = 0;
    foreach (queues[j]) begin
      if (timings[queues[j]].size() != 2 || !response_cycle.exists(queues[j]) ||
          timings[queues[j]][1].accepted >= response_cycle[queues[j]]) begin
        fail($sformatf("bench: the second event of queue 0x%03h was not parked behind the fill", queues[j]));
        continue;
      end
      if (timings[queues[j]][1].verdict == VERDICT_DROP)
        drops++;
      else
        passes++;
      push_event(queues[j], 32'd2000);
    end
    drain("parked pairs, later events");
    $display("parked pairs: second event dropped for %0d queues, passed for %0d", drops, passes);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone
  // ---------------------------------------------------------------------------
  function automatic void core_traffic_pool();
    traffic_pool.delete();
    for (int s = 0; s < 48; s++)
      for (int t = 0; t < 6; t++)
        traffic_pool.push_back(make_queue(s, t));
  endfunction

  task automatic program_core_policies();
    int      functions [$];
    policy_t values [$];
    for (int t = 0; t < 6; t++)
      for (int k = 0; k < 3; k++) begin
        functions.push_back(16 * t + k);
        values.push_back(random_policy(30, 5));
      end
    write_policies(functions, values);
  endtask

  task automatic test_core_reset();
    int          id;
    int          first_id;
    int          result;
    int          filled [$];
    logic [31:0] data;
    policy_t     written;

    start_block(0);
    program_core_policies();
    core_traffic_pool();
    u_context_memory.latency_minimum = 30;
    u_context_memory.latency_maximum = 96;
    u_context_memory.ready_percent   = 85;
    sink_percent    = 90;
    stall_per_mille = 2;
    stall_minimum   = 20;
    stall_maximum   = 120;
    traffic_on      = 1;

    for (int round = 0; round < 6; round++) begin
      wait_cycles(600 + $urandom_range(400));
      written = make_policy(100 + round, 200 + round, round & 1, 1);

      // the access or state that the reset interrupts
      id = -1;
      case (round % 3)
        0: begin
          id = u_ahb.post(1, 2'd2, 1, policy_address(200, 0), 3'd2, 3'd0, {16'd999, 16'd77});
          repeat ($urandom_range(12)) @(posedge hclk);
        end
        1: begin
          write_policy(201, written);
          id = u_ahb.post(1, 2'd2, 0, counter_address(3, 0), 3'd2, 3'd0, '0);
          repeat ($urandom_range(12)) @(posedge hclk);
        end
        default: begin
          for (int wait_count = 0; wait_count < 3000 && u_context_memory.outstanding() < 3; wait_count++)
            @(posedge clk);
        end
      endcase
      filled.delete();
      foreach (u_context_memory.waiting[i])
        filled.push_back(u_context_memory.waiting[i].queue);

      assert_core_reset(0.2 + 0.1 * (round % 6), round % 2);
      repeat ((round % 3 == 2) ? 1 : $urandom_range(30, 2)) @(posedge clk);

      // With no access pending, one is placed in the first fabric cycle after
      // the release. Events and stale fills are already waiting at the ports.
      first_id = -1;
      if (id < 0) begin
        @(negedge hclk);
        first_id = u_ahb.post(1, 2'd2, 0, (round == 2) ? policy_address(3, 0) : ADDRESS_STATUS,
                              3'd2, 3'd0, '0);
        @(posedge hclk);
        #(hclk_period / 2.0 - 0.1);
      end else begin
        @(negedge clk);
      end
      rst_n = 1'b1;

      if (first_id >= 0) begin
        u_ahb.wait_done(first_id, data, result);
        if (round == 2 && result != RESPONSE_ERROR)
          fail($sformatf("POLICY_TIME in the first cycle after a core reset: response %0d, expected ERROR", result));
        if (round != 2 && (result != RESPONSE_OKAY || data[0] !== 1'b0))
          fail($sformatf("STATUS in the first cycle after a core reset gives %h (response %0d)", data, result));
      end
      if (id >= 0) begin
        u_ahb.wait_done(id, data, result);
        if (result == RESPONSE_ABORTED)
          fail("register access lost across a core reset");
      end

      // defaults after the sweep, with no write repeated
      traffic_on = 0;
      wait_core_ready();
      drain("after core reset");
      expect_policy(200, POLICY_DEFAULT, "after core reset");
      expect_policy(201, POLICY_DEFAULT, "after core reset");
      expect_register(counter_address(3, 0), 32'd0, "PASSED after core reset");
      program_core_policies();

      // the queues whose fills were outstanding miss again
      foreach (filled[i])
        for (int k = 0; k < 3; k++)
          send(filled[i]);
      traffic_on = 1;
    end
    // a long core reset: fabric-side registers answer, core-side ones fail
    assert_core_reset(0.6, 1);
    expect_register(ADDRESS_ID, ID_VALUE, "ID in core reset");
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS in core reset");
    expect_register(ADDRESS_CONFIG, 32'(peb_depth), "CONFIG in core reset");
    expect_error(policy_address(5, 1), 0, 3'd2, "POLICY_CTRL in core reset");
    expect_error(policy_address(5, 0), 1, 3'd2, "POLICY_TIME write in core reset");
    expect_error(counter_address(5, 2), 0, 3'd2, "DROPPED in core reset");
    @(negedge clk);
    rst_n = 1'b1;
    expect_error(counter_address(5, 1), 0, 3'd2, "MARKED in the sweep");
    traffic_on = 0;
    wait_core_ready();
    drain("after the long core reset");
    program_core_policies();
    traffic_on = 1;
    wait_cycles(2000);

    stop_traffic("core reset");
    check_counters(24);
    test_stale_fills();
  endtask

  // ---------------------------------------------------------------------------
  // Fills that match a queue held before
  // ---------------------------------------------------------------------------
  // Before a core reset the reused queue misses behind index other misses,
  // whose fills are held and then sent during the sweep. After the sweep it
  // misses first, with index - 1 misses behind it, and a newcomer misses
  // last. The reused queue's fill is placed on the edges just after the
  // newcomer's transfer, for both lookup parities. It belongs to the reused
  // queue alone, so the newcomer, whose line is idle, must pass where the
  // reused queue's line drops. The reused queue alternates between two sets
  // because the one of the last round is still cached when this round starts.
  localparam int STALE_OFFSETS = 3;

  task automatic stale_fill_round(int index, int offset, int parity);
    int     earlier [$];
    int     reused;
    int     newcomer;
    longint transfer;

    reused   = make_queue(8'h60 + parity, index % 16);
    newcomer = make_queue(8'h62, index % 16);
    for (int i = 0; i < index; i++)
      earlier.push_back(make_queue(8'h80 + i, 1));
    u_context_memory.latency_minimum = 2;
    u_context_memory.latency_maximum = 8;
    u_context_memory.ready_percent   = 100;
    wait_cycles(60);

    // before the reset
    foreach (earlier[i]) begin
      u_context_memory.hold(earlier[i]);
      push_event(earlier[i], 32'd100);
    end
    push_event(reused, 32'd100);
    wait_cycles(2 * index + 40);
    assert_core_reset(0.5);
    wait_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    u_context_memory.end_holds();
    wait_core_ready();

    // after the sweep, with the reused queue's line about to drop
    set_memory(reused, dropping_line(16'd20, 16'd10, 16'd14654, -50));
    set_memory(newcomer, '0);
    earlier.delete();
    for (int i = 0; i + 1 < index; i++)
      earlier.push_back(make_queue(8'h90 + i, 2));
    if (index == 0)
      push_event(make_queue(8'h90, 2), 32'd100);
    u_context_memory.hold(reused);
    push_event(reused, 32'd6000);
    foreach (earlier[i]) begin
      u_context_memory.hold(earlier[i]);
      push_event(earlier[i], 32'd100);
    end
    transfer = cycle + 2 * index + ((index == 0) ? 80 : 12);
    if (((transfer - release_cycle) & 1) != parity)
      transfer++;
    u_context_memory.hold(reused, transfer + offset);
    push_on_edge(newcomer, 32'd6000, transfer);
    wait_cycles(offset + 20);
    u_context_memory.end_holds();
    drain($sformatf("fill of a reused queue, %0d misses ahead, offset %0d", index, offset));
  endtask

  task automatic test_stale_fills();
    for (int index = 0; index < int'(peb_depth); index++)
      for (int offset = 1; offset <= STALE_OFFSETS; offset++)
        for (int parity = 0; parity < 2; parity++)
          stale_fill_round(index, offset, parity);
  endtask

  // ---------------------------------------------------------------------------
  // Fabric reset of the block alone
  // ---------------------------------------------------------------------------
  // Only the block's hresetn falls. The master and the other slaves go on, so
  // an address phase to the block completes whenever the data phase before it
  // belongs to another slave or to none.
  function automatic int data_phase_edges(int id);
    return int'((u_ahb.ended_at[id] - u_ahb.started_at[id]) / hclk_period);
  endfunction

  task automatic wait_address_phase(int id);
    while (!u_ahb.started_at.exists(id)) begin
      @(posedge hclk);
      #0.1;
    end
  endtask

  // A block that never answers would stall the master for good.
  task automatic wait_transfer(int id, string name, output logic [31:0] data, output int result);
    for (int edges = 0; !u_ahb.done.exists(id); edges++) begin
      if (edges > 400) begin
        fail($sformatf("%s: no response within 400 hclk cycles", name));
        finish_bench();
      end
      @(posedge hclk);
    end
    u_ahb.wait_done(id, data, result);
  endtask

  // The address phase completes at edge n with hresetn low, and hresetn rises
  // just after edge n + hold. A second transfer can follow at once.
  task automatic take_in_block_reset(bit write, logic [15:0] address, logic [31:0] wdata, bit after_other,
                                     int hold, bit second, string name);
    int          id;
    int          next_id;
    int          result;
    logic [31:0] data;
    realtime     released;

    @(posedge hclk);
    #(hclk_period * (0.2 + 0.15 * (hold % 4)));
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);

    if (after_other)
      void'(u_ahb.post(0, 2'd2, 1'($urandom_range(1)), 16'($urandom), 3'd2, 3'd0, $urandom));
    id = u_ahb.post(1, 2'd2, write, address, 3'd2, 3'd0, wdata);
    if (second)
      next_id = u_ahb.post(1, 2'd2, 0, ADDRESS_ID, 3'd2, 3'd0, '0);
    wait_address_phase(id);
    repeat (hold) @(posedge hclk);
    @(negedge hclk);
    hresetn  = 1'b1;
    released = $realtime;

    wait_transfer(id, name, data, result);
    if (result != RESPONSE_ERROR)
      fail($sformatf("%s taken in a fabric reset of the block alone ends with response %0d (data %h), expected ERROR",
                     name, result, data));
    else if (data_phase_edges(id) != 2)
      fail($sformatf("%s taken in a fabric reset of the block alone ends %0d edges after its address phase, expected 2",
                     name, data_phase_edges(id)));
    u_ahb.forget(id);

    // one behind it, in the reset or at the first edge after it
    if (second) begin
      wait_transfer(next_id, name, data, result);
      if (u_ahb.started_at[next_id] < released && result != RESPONSE_ERROR)
        fail($sformatf("ID read behind %s in a fabric reset of the block alone gives response %0d (data %h), expected ERROR",
                       name, result, data));
      else if (u_ahb.started_at[next_id] > released && (result != RESPONSE_OKAY || data !== ID_VALUE))
        fail($sformatf("ID read at the first edge after a fabric reset of the block alone gives %h (response %0d)",
                       data, result));
      u_ahb.forget(next_id);
    end
  endtask

  // The data phase is in progress with hreadyout low when hresetn falls.
  task automatic meet_block_reset(bit write, logic [15:0] address, logic [31:0] wdata, int waited, int hold,
                                  string name);
    int          id;
    int          result;
    logic [31:0] data;

    id = u_ahb.post(1, 2'd2, write, address, 3'd2, 3'd0, wdata);
    wait_address_phase(id);
    repeat (waited) @(posedge hclk);
    #(hclk_period * 0.4);
    if (u_ahb.done.exists(id) || hreadyout !== 1'b0)
      fail($sformatf("bench: %s ended before the reset", name));
    hresetn = 1'b0;
    repeat (hold) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;

    // ERROR from the first edge in reset, ending two edges later at most
    wait_transfer(id, name, data, result);
    if (result != RESPONSE_ERROR)
      fail($sformatf("%s met by a fabric reset of the block alone ends with response %0d (data %h), expected ERROR",
                     name, result, data));
    else if (data_phase_edges(id) > waited + 3)
      fail($sformatf("%s met by a fabric reset of the block alone ends %0d edges after the first edge in reset, expected 2",
                     name, data_phase_edges(id) - waited - 1));
    u_ahb.forget(id);
  endtask

  // hresetn falls a fraction into the first or the second cycle of the ERROR
  // response to a refused access. Either way the master must see both cycles.
  task automatic cut_error_response(bit write, logic [15:0] address, bit second_cycle, real fraction, int hold,
                                    string name);
    int          id;
    int          waited;
    int          ended;
    int          result;
    logic [31:0] data;
    string       cycle_name;
    string       expected;

    // Set apart, because Verilator pads the shorter literal of a ?: with spaces.
    if (second_cycle) begin
      cycle_name = "second";
      expected   = "2";
    end else begin
      cycle_name = "first";
      expected   = "2 or 3";
    end
    id = u_ahb.post(1, 2'd2, write, address, 3'd2, 3'd0, 32'h5A5A_0F0F);
    wait_address_phase(id);

    // first ERROR cycle
    for (waited = 0; waited < 40; waited++) begin
      if (hresp === 1'b1 && hreadyout === 1'b0)
        break;
      @(posedge hclk);
      #0.1;
    end
    if (second_cycle) begin
      @(posedge hclk);
      #0.1;
    end

    // reset pulse
    #(hclk_period * fraction - 0.1);
    if (u_ahb.done.exists(id) || hresp !== 1'b1 || hreadyout !== second_cycle)
      fail($sformatf("bench: %s not in the %s ERROR cycle at the reset", name, cycle_name));
    hresetn = 1'b0;
    repeat (hold) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;

    // A reset in the first cycle comes before the master samples it, so the
    // reset response can restart the two cycles one edge later.
    wait_transfer(id, name, data, result);
    ended = data_phase_edges(id) - waited;
    if (result != RESPONSE_ERROR)
      fail($sformatf("%s with a fabric reset of the block alone in its %s ERROR cycle ends with response %0d",
                     name, cycle_name, result));
    else if (ended < 2 || ended > (second_cycle ? 2 : 3))
      fail($sformatf("ERROR response to %s cut by a fabric reset in its %s cycle lasts %0d cycles, expected %s",
                     name, cycle_name, ended, expected));
    u_ahb.forget(id);

    expect_register(ADDRESS_ID, ID_VALUE,
                    $sformatf("ID after a fabric reset of the block alone in the %s ERROR cycle of %s",
                              cycle_name, name));
  endtask

  task automatic test_block_reset_transfers();
    policy_t     values [4];
    policy_t     stored;
    policy_t     attempt;
    logic [31:0] data;
    int          result;
    int          functions [$];
    policy_t     written [$];
    bit          shared_bus;
    int unsigned other_percent;
    bit          random_attributes;

    for (int i = 0; i < 4; i++) begin
      values[i] = make_policy(700 + 50 * i, 300 + 9 * i, i & 1, 1);
      functions.push_back(120 + i);
      written.push_back(values[i]);
    end
    write_policies(functions, written);
    shared_bus              = u_ahb.shared_bus;
    other_percent           = u_ahb.other_percent;
    random_attributes       = u_ahb.random_attributes;
    u_ahb.shared_bus        = 1;
    u_ahb.shared_reset      = 0;
    u_ahb.other_percent     = 0;
    u_ahb.random_attributes = 0;

    // transfers taken in the reset have no effect
    for (int round = 0; round < 8; round++) begin
      attempt = make_policy(2000 + round, 900 + round, !values[round % 4].ecn_enable, 0);
      case (round % 4)
        0: take_in_block_reset(1, policy_address(120 + round % 4, 0), {attempt.interval, attempt.target_ns},
                               round & 1, round, 0, "POLICY_TIME write");
        1: take_in_block_reset(1, policy_address(120 + round % 4, 1), {30'd0, attempt.law_enable, attempt.ecn_enable},
                               round & 1, round, round == 1, "POLICY_CTRL write");
        2: take_in_block_reset(0, policy_address(120 + round % 4, 0), '0, round & 1, round, round == 6,
                               "POLICY_TIME read");
        default: take_in_block_reset(0, ADDRESS_ID, '0, round & 1, round, 0, "ID read");
      endcase
      expect_policy(120 + round % 4, values[round % 4], "after a transfer taken in a fabric reset of the block alone");
    end

    // transfers in progress when the reset falls
    for (int round = 0; round < 8; round++) begin
      attempt = make_policy(3000 + round, 1000 + round, 0, 1);
      case (round % 3)
        0: meet_block_reset(1, policy_address(123, 0), {attempt.interval, attempt.target_ns}, round % 4,
                            1 + round % 3, "POLICY_TIME write");
        1: meet_block_reset(0, policy_address(121, 1), '0, round % 4, 1 + round % 3, "POLICY_CTRL read");
        default: meet_block_reset(0, ADDRESS_ID, '0, 0, 1 + round % 3, "ID read");
      endcase
      if (round % 3 == 0) begin
        u_ahb.read(policy_address(123, 0), data, result);
        stored = scoreboard.policies[123];
        if (result != RESPONSE_OKAY)
          fail($sformatf("POLICY_TIME(123) read response %0d", result));
        else if (data === {attempt.interval, attempt.target_ns})
          scoreboard.set_policy(123, make_policy(attempt.target_ns, attempt.interval,
                                                 stored.ecn_enable, stored.law_enable));
        else if (data !== {stored.interval, stored.target_ns})
          fail($sformatf("POLICY_TIME(123) after a write met by a fabric reset of the block alone holds %h", data));
      end
    end

    // ERROR responses cut by the reset
    for (int round = 0; round < 10; round++) begin
      if (round & 1)
        cut_error_response(1, ADDRESS_ID, round < 5, 0.1 + 0.2 * (round % 5), 2 + round % 2, "write of ID");
      else
        cut_error_response(0, 16'h000C, round < 5, 0.1 + 0.2 * (round % 5), 2 + round % 2,
                           "read of an unmapped address");
    end

    for (int i = 0; i < 4; i++)
      expect_policy(120 + i, scoreboard.policies[120 + i], "after fabric resets of the block alone");
    u_ahb.shared_reset      = 1;
    u_ahb.shared_bus        = shared_bus;
    u_ahb.other_percent     = other_percent;
    u_ahb.random_attributes = random_attributes;
  endtask

  // At power-up every flop of the block starts in any state. hresetn is low for
  // the block alone from the start, the master is out of reset, and the
  // default slave holds hready high, so a read of ID completes its address
  // phase at the first hclk edge. It must end with both ERROR cycles: hresp
  // high with hreadyout low after the first edge, both high after the second.
  // The runs from random and all-ones starts give the power-up states.
  task automatic take_at_power_up();
    int          id;
    int          result;
    logic [31:0] data;

    u_ahb.shared_bus        = 1;
    u_ahb.shared_reset      = 0;
    u_ahb.other_percent     = 0;
    u_ahb.gap_percent       = 0;
    u_ahb.random_attributes = 0;
    #0.2;
    if (hclk !== 1'b0 || hresetn !== 1'b0)
      fail("bench: the power-up transfer is not driven ahead of the first hclk edge");
    id = u_ahb.post(1, 2'd2, 0, ADDRESS_ID, 3'd2, 3'd0, '0);
    u_ahb.drive_at_start();
    @(posedge hclk);
    #(hclk_period * 0.5);
    if (!u_ahb.started_at.exists(id))
      fail("bench: the power-up transfer did not complete its address phase at the first hclk edge");
    else if (hresp !== 1'b1 || hreadyout !== 1'b0)
      fail($sformatf("read of ID taken at the first hclk edge of a power-up fabric reset: hresp %b and hreadyout %b after that edge, expected 1 and 0",
                     hresp, hreadyout));
    @(posedge hclk);
    #(hclk_period * 0.5);
    if (hresp !== 1'b1 || hreadyout !== 1'b1)
      fail($sformatf("read of ID taken at the first hclk edge of a power-up fabric reset: hresp %b and hreadyout %b after the second edge, expected 1 and 1",
                     hresp, hreadyout));
    wait_transfer(id, "read of ID taken at power-up", data, result);
    if (result != RESPONSE_ERROR || data_phase_edges(id) != 2)
      fail($sformatf("read of ID taken at the first hclk edge of a power-up fabric reset ends with response %0d after %0d edges, expected ERROR after 2",
                     result, data_phase_edges(id)));
    u_ahb.forget(id);
    u_ahb.shared_reset = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Fabric reset alone
  // ---------------------------------------------------------------------------
  task automatic test_fabric_reset();
    int          old_id;
    int          new_id;
    int          result;
    int unsigned verdicts;
    logic [31:0] data;
    policy_t     probe [8];
    policy_t     stored;
    policy_t     attempt;
    int          functions [$];
    policy_t     values [$];

    take_at_power_up();
    start_block(1);
    check_register_map();
    u_ahb.other_percent     = 20;
    u_ahb.random_attributes = 1;
    program_core_policies();
    for (int i = 0; i < 8; i++) begin
      probe[i] = make_policy(1000 + 111 * i, 400 + 7 * i, i & 1, 1);
      functions.push_back(100 + i);
      values.push_back(probe[i]);
    end
    write_policies(functions, values);
    core_traffic_pool();
    u_context_memory.latency_minimum = 20;
    u_context_memory.latency_maximum = 96;
    sink_percent = 95;
    traffic_on   = 1;

    for (int round = 0; round < 12; round++) begin
      polling = 1;
      wait_cycles($urandom_range(400, 100));
      polling = 0;
      while (poll_busy)
        @(posedge hclk);

      // interrupt a core-side access at a varying point of its handshake
      if (round & 1) begin
        attempt = make_policy(3000 + round, 500 + round, 0, 1);
        old_id  = u_ahb.post(1, 2'd2, 1, policy_address(108, 0), 3'd2, 3'd0,
                             {attempt.interval, attempt.target_ns});
      end else begin
        old_id  = u_ahb.post(1, 2'd2, 0, policy_address(100 + round % 4, 0), 3'd2, 3'd0, '0);
      end
      repeat (round % 7) @(posedge hclk);
      if (round % 3 == 2)
        void'(u_ahb.post(1, 2'd2, 0, ADDRESS_STATUS, 3'd2, 3'd0, '0));
      assert_fabric_reset(0.3 + 0.05 * round, round % 3 == 2);
      u_ahb.shared_bus = (round < 8);
      repeat ($urandom_range(10, 2)) @(posedge hclk);

      // a different core-side read in the first cycle after release
      new_id = u_ahb.post(1, 2'd2, 0, policy_address(104 + round % 4, 0), 3'd2, 3'd0, '0);
      @(posedge hclk);
      #(hclk_period / 2.0 - 0.1);
      hresetn = 1'b1;
      u_ahb.wait_done(old_id, data, result);
      u_ahb.wait_done(new_id, data, result);
      stored = probe[4 + round % 4];
      if (result != RESPONSE_OKAY || data !== {stored.interval, stored.target_ns})
        fail($sformatf("first read after fabric reset gives %h (response %0d), expected %h",
                       data, result, {stored.interval, stored.target_ns}));

      // an interrupted write either took effect or did not
      if (round & 1) begin
        u_ahb.read(policy_address(108, 0), data, result);
        stored = scoreboard.policies[108];
        if (result != RESPONSE_OKAY)
          fail($sformatf("POLICY_TIME(108) read response %0d", result));
        else if (data === {attempt.interval, attempt.target_ns})
          scoreboard.set_policy(108, make_policy(attempt.target_ns, attempt.interval,
                                                 stored.ecn_enable, stored.law_enable));
        else if (data !== {stored.interval, stored.target_ns})
          fail($sformatf("POLICY_TIME(108) after an interrupted write holds %h", data));
      end
    end

    // the core goes on through a long fabric reset
    verdicts = scoreboard.verdict_total;
    assert_fabric_reset(0.5);
    repeat (400) @(posedge hclk);
    if (scoreboard.verdict_total - verdicts < 20)
      fail($sformatf("only %0d verdicts during a fabric reset of 400 cycles", scoreboard.verdict_total - verdicts));
    @(negedge hclk);
    hresetn = 1'b1;

    test_block_reset_transfers();

    // nothing written with reset data
    stop_traffic("fabric reset");
    for (int i = 0; i < 8; i++)
      expect_policy(100 + i, probe[i], "after fabric resets");
    expect_policy(108, scoreboard.policies[108], "after fabric resets");
    for (int f = 0; f < 4; f++)
      expect_policy(f, scoreboard.policies[f], "after fabric resets");
    expect_register(ADDRESS_ID, ID_VALUE, "ID after fabric resets");
    check_counters(24);
  endtask

  // ---------------------------------------------------------------------------
  // Time base jumps
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] pick_jump();
    case ($urandom_range(9))
      0, 1, 2: return 32'd0;
      3:       return 32'd5;
      4:       return 32'd17;
      5:       return 32'd33;
      6:       return 32'd150;
      7:       return 32'd900;
      8:       return 32'd4500;
      default: return 32'd70000;
    endcase
  endfunction

  task automatic test_time_jumps();
    int queues [8];
    int mixed  [$];

    start_block(0);
    for (int i = 0; i < 8; i++) begin
      queues[i] = make_queue(40 + i, i);
      write_policy(function_of(queues[i]), make_policy(500, (i < 6) ? 128 : 3125, i == 3, 1));
    end
    set_memory(queues[0], dropping_line(200, 150, 4633, 100));
    set_memory(queues[1], dropping_line(65533, 65000, 256, 20));
    set_memory(queues[7], dropping_line(40, 30, 10362, 500));

    // jumps while one queue drops back to back
    for (int i = 0; i < 600; i++) begin
      wait_room(6);
      jumps.push_back(pick_jump());
      push_event(queues[0], 32'd2000);
    end
    drain("jumps on one queue");
    for (int i = 0; i < 1500; i++) begin
      wait_room(6);
      jumps.push_back(pick_jump());
      push_event(queues[$urandom_range(3)], ($urandom_range(9) == 0) ? -32'd50 : 32'd2000);
    end
    drain("jumps on four queues");

    // queues left above target or dropping across idle periods of 2.5 s and
    // 4.3 s, some cached and some only in context memory
    for (int i = 0; i < 200; i++)
      push_event(queues[4 + i % 3], 32'd1200);
    drain("before long idle");
    evict(queues[6]);
    time_offset += 32'd2_500_000_000;
    for (int i = 0; i < 300; i++)
      push_event(queues[4 + i % 4], 32'd1200);
    drain("after 2.5 s");
    evict(queues[5]);
    time_offset += 32'(64'd4_300_000_000);
    for (int i = 0; i < 300; i++)
      push_event(queues[4 + i % 4], 32'd1200);
    drain("after 4.3 s");

    // across the wrap of the time base
    time_offset = -32'($rtoi($realtime)) - 32'd3000;
    for (int i = 0; i < 8; i++)
      mixed.push_back(queues[i]);
    for (int i = 0; i < 3000; i++) begin
      wait_room(4);
      push_event(mixed[$urandom_range(7)], ($urandom_range(19) == 0) ? -32'd10 : 32'd900);
    end
    drain("time base wrap");
    for (int i = 0; i < 8; i++)
      evict(queues[i]);
    check_counters(16);
  endtask

  // ---------------------------------------------------------------------------
  // Reference-model vectors
  // ---------------------------------------------------------------------------
  localparam int VECTOR_LIMIT = 131072;
  logic [127:0] vector_words [0:VECTOR_LIMIT];
  logic [33:0]  policy_words [0:255];

  task automatic run_case(string name);
    int          handle;
    int          count;
    int unsigned differences;
    int          functions [$];
    policy_t     values [$];
    string       path;

    path   = {"tests/cases/", name, ".pol"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    $fclose(handle);
    policy_words = '{default: 'x};
    $readmemh(path, policy_words);

    path   = {"tests/cases/", name, ".vec"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    $fclose(handle);
    foreach (vector_words[i])
      vector_words[i] = 'x;
    $readmemh(path, vector_words);
    if ($isunknown(vector_words[0][31:0]) || vector_words[0][31:0] > VECTOR_LIMIT) begin
      fail($sformatf("%s holds no event count", path));
      return;
    end
    count       = int'(vector_words[0][31:0]);
    differences = scoreboard.model_mismatches;

    for (int f = 0; f < 256; f++) begin
      if ($isunknown(policy_words[f])) begin
        fail($sformatf("%s.pol has no policy for function %0d", name, f));
        return;
      end
      functions.push_back(f);
      values.push_back(policy_t'(policy_words[f]));
    end
    write_policies(functions, values);

    for (int i = 1; i <= count; i++) begin
      if ($isunknown(vector_words[i])) begin
        fail($sformatf("%s.vec word %0d is missing", name, i));
        break;
      end
      wait_room(8);
      push_fixed(vector_words[i][95:32], vector_words[i][127:96], vector_words[i][1:0], i);
    end
    drain(name);
    $display("vectors %s: %0d events, %0d verdicts where the reference model and the scoreboard differ",
             name, count, scoreboard.model_mismatches - differences);
    check_counters(24);
  endtask

  task automatic test_vectors();
    string list;
    string name;
    int    start;

    if (!$value$plusargs("cases=%s", list)) begin
      fail("no +cases list");
      return;
    end
    start_block(0);
    u_context_memory.latency_minimum = 10;
    u_context_memory.latency_maximum = 96;
    u_context_memory.ready_percent   = 80;
    sink_percent    = 85;
    stall_per_mille = 2;
    stall_minimum   = 10;
    stall_maximum   = 100;

    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(start, i - 1);
        start = i + 1;
        if (name.len() == 0)
          continue;

        // each case starts from idle queues and default policies
        if (scoreboard.accepted_total > 0) begin
          assert_core_reset(0.5);
          wait_cycles(4);
          u_context_memory.clear();
          scoreboard.clear_memory();
          @(negedge clk);
          rst_n = 1'b1;
          wait_core_ready();
        end
        run_case(name);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------
  task automatic test_random();
    int      group [$];
    int      queue;
    int      events;

    start_block($urandom_range(1));
    u_ahb.other_percent     = $urandom_range(30);
    u_ahb.gap_percent       = $urandom_range(40);
    u_ahb.random_attributes = 1;
    program_random_policies(0, 64, 30, 8);
    choose_hot_queues();
    for (int s = 0; s < 256; s++)
      hot_tag[s] &= 3;
    u_context_memory.latency_minimum = $urandom_range(40, 2);
    u_context_memory.latency_maximum = 96;
    u_context_memory.ready_percent   = $urandom_range(100, 50);
    sink_percent    = $urandom_range(100, 60);
    stall_per_mille = $urandom_range(4);
    stall_minimum   = 10;
    stall_maximum   = 300;
    gap_percent     = $urandom_range(30);
    for (int t = 0; t < 8; t++)
      for (int s = 0; s < 4; s++)
        group.push_back(make_queue(60 + s, t));
    polling = 1;

    events = 0;
    while (events < 6000) begin
      wait_room(6);
      case ($urandom_range(9))
        0:       queue = make_queue($urandom_range(255), $urandom_range(3));
        1, 2:    queue = group[$urandom_range(group.size() - 1)];
        default: queue = make_queue($urandom_range(255), hot_tag[$urandom_range(255)]);
      endcase
      for (int k = $urandom_range(3) == 0 ? $urandom_range(7) : 0; k >= 0; k--) begin
        if ($urandom_range(199) == 0)
          jumps.push_back(pick_jump());
        send(queue);
        events++;
      end
    end
    drain("random traffic");
    polling = 0;
    wait_cycles(200);
    check_counters(32);
  endtask


  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------
  task automatic finish_bench();
    int unsigned total;
    total = bench_errors + scoreboard.errors + u_ahb.errors;
    $display("summary: %0d events, %0d verdicts (%0d pass, %0d mark, %0d drop), %0d discarded by reset",
             scoreboard.accepted_total, scoreboard.verdict_total, scoreboard.verdict_kinds[0],
             scoreboard.verdict_kinds[1], scoreboard.verdict_kinds[2], scoreboard.flushed_total);
    $display("summary: %0d fills, %0d write-backs, longest fill %0d cycles, %0d register transfers",
             u_context_memory.reads, u_context_memory.writes, u_context_memory.latest_response,
             u_ahb.completed);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: ports %0d, scoreboard %0d, AHB-Lite %0d", bench_errors, scoreboard.errors, u_ahb.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, clk %0.3f ns, hclk %0.3f ns", test_name, clk_period, hclk_period);

    case (test_name)
      "workload":     test_workload();
      "hit_latency":  test_hit_latency();
      "same_queue":   test_same_queue();
      "set_conflict": test_set_conflict();
      "bursts":       test_bursts();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "time_jumps":   test_time_jumps();
      "vectors":      test_vectors();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  // ---------------------------------------------------------------------------
  // Watchdogs
  // ---------------------------------------------------------------------------
  // A hang is reported after 20,000 core cycles without an accepted event, a
  // verdict or a finished register transfer.
  longint      last_progress  = 0;
  int unsigned last_activity  = 0;
  int unsigned last_transfers = 0;

  initial begin
    forever begin
      repeat (1000) @(posedge clk);
      if (scoreboard.accepted_total + scoreboard.verdict_total != last_activity ||
          u_ahb.completed != last_transfers) begin
        last_activity  = scoreboard.accepted_total + scoreboard.verdict_total;
        last_transfers = u_ahb.completed;
        last_progress  = cycle;
      end else if (cycle - last_progress > 20000) begin
        fail($sformatf("watchdog: no event, verdict or register transfer for %0d cycles (%0d events outstanding)",
                       cycle - last_progress, scoreboard.outstanding.size()));
        finish_bench();
      end
    end
  end

  initial begin
    #1_000_000;
    fail("watchdog: the run did not finish within 1 ms of simulated time");
    finish_bench();
  end

endmodule
