// -----------------------------------------------------------------------------
// sapodilla_aqm.sv
// Per-queue active queue manager, top level
// -----------------------------------------------------------------------------
module sapodilla_aqm #(
  parameter int PEB_DEPTH = 14
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Events
  input  logic         evt_valid,
  output logic         evt_ready,
  input  logic [63:0]  evt_data,

  // Verdicts
  output logic         vrd_valid,
  input  logic         vrd_ready,
  output logic [19:0]  vrd_data,

  // Context memory request
  output logic         cm_req_valid,
  input  logic         cm_req_ready,
  output logic         cm_req_write,
  output logic [11:0]  cm_req_queue,
  output logic [127:0] cm_req_data,

  // Context memory response
  input  logic         cm_rsp_valid,
  output logic         cm_rsp_ready,
  input  logic [11:0]  cm_rsp_queue,
  input  logic [127:0] cm_rsp_data,

  // Time base
  input  logic [31:0]  time_ns,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Test
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int DEPTH       = PEB_DEPTH;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int CREDITS     = PEB_DEPTH + 8;

  // Policy after the sweep: law on, no ECN, interval 3,125 x 32 ns, target 5,000 ns
  localparam logic [33:0] POLICY_DEFAULT = {1'b1, 1'b0, 16'd3125, 16'd5000};

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Resets, slot parity and sweep
  // ---------------------------------------------------------------------------
  logic       reset_n;
  logic       fabric_reset_n;
  logic       slot_odd;
  logic       sweep_active;
  logic [7:0] sweep_index;
  logic       core_ready;

  aqm_reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (reset_n)
  );

  aqm_reset_sync u_fabric_reset (
    .clk        (hclk),
    .reset_in_n (hresetn),
    .test_mode  (test_mode),
    .reset_n    (fabric_reset_n)
  );

  // Even edges look up, odd edges replay and write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_odd <= 1'b0;
    end else begin
      slot_odd <= ~slot_odd;
    end
  end

  aqm_init u_init (
    .clk          (clk),
    .reset_n      (reset_n),
    .sweep_active (sweep_active),
    .sweep_index  (sweep_index),
    .core_ready   (core_ready)
  );

  // ---------------------------------------------------------------------------
  // Event FIFO
  // ---------------------------------------------------------------------------
  logic        head_valid;
  logic [63:0] head_event;
  logic [31:0] head_now;
  logic        head_pop;
  logic        vrd_credit_return;
  logic [1:0]  counter_credit_return;

  aqm_evt_fifo #(
    .CREDITS (CREDITS)
  ) u_evt_fifo (
    .clk                   (clk),
    .reset_n               (reset_n),
    .core_ready            (core_ready),
    .evt_valid             (evt_valid),
    .evt_data              (evt_data),
    .time_ns               (time_ns),
    .evt_ready             (evt_ready),
    .head_valid            (head_valid),
    .head_event            (head_event),
    .head_now              (head_now),
    .head_pop              (head_pop),
    .vrd_credit_return     (vrd_credit_return),
    .counter_credit_return (counter_credit_return)
  );

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------
  logic [11:0]            lookup_queue;
  logic [31:0]            lookup_now;
  logic                   lookup_read;
  logic [7:0]             lookup_set;
  logic [7:0]             lookup_function;
  logic [31:0]            tag_rdata;
  logic [3:0][127:0]      way_rdata;
  logic [33:0]            policy_rdata;
  logic                   tag_write;
  logic [7:0]             tag_write_set;
  logic [31:0]            tag_write_word;

  logic                   query_mshr_hit;
  logic [INDEX_WIDTH-1:0] query_mshr_index;
  logic                   query_filled;
  logic                   query_retiring;
  logic                   query_queue_parked;
  logic [127:0]           query_line;
  logic [3:0]             query_way_held;
  logic                   can_allocate;
  logic                   can_park;

  logic                   lookup_retry_pending;
  logic                   lookup_after_replay;
  logic [3:0]             busy_ways;
  logic                   lookup_compute;
  logic                   lookup_line_op;
  logic [1:0]             lookup_way;
  logic [INDEX_WIDTH-1:0] lookup_index;
  logic [113:0]           lookup_line;
  logic [113:0]           lookup_victim_line;

  logic                   command_valid;
  logic                   command_allocate;
  logic [INDEX_WIDTH-1:0] command_mshr_index;
  logic [1:0]             command_way;
  logic                   command_victim_valid;
  logic [11:0]            command_victim_queue;
  logic                   line_hit_valid;
  logic [INDEX_WIDTH-1:0] line_hit_index;

  logic                   retire_valid;
  logic [7:0]             retire_set;
  logic [1:0]             retire_way;
  logic [127:0]           retire_line;
  logic                   retire_grant;

  aqm_lookup #(
    .DEPTH (DEPTH)
  ) u_lookup (
    .clk                  (clk),
    .reset_n              (reset_n),
    .slot_odd             (slot_odd),
    .sweep_active         (sweep_active),
    .head_valid           (head_valid),
    .head_queue           (head_event[63:52]),
    .head_now             (head_now),
    .head_pop             (head_pop),
    .lookup_queue         (lookup_queue),
    .lookup_now           (lookup_now),
    .lookup_read          (lookup_read),
    .lookup_set           (lookup_set),
    .lookup_function      (lookup_function),
    .tag_rdata            (tag_rdata),
    .way_rdata            (way_rdata),
    .tag_write            (tag_write),
    .tag_write_set        (tag_write_set),
    .tag_write_word       (tag_write_word),
    .query_mshr_hit       (query_mshr_hit),
    .query_mshr_index     (query_mshr_index),
    .query_filled         (query_filled),
    .query_retiring       (query_retiring),
    .query_queue_parked   (query_queue_parked),
    .query_line           (query_line),
    .query_way_held       (query_way_held),
    .can_allocate         (can_allocate),
    .can_park             (can_park),
    .lookup_retry_pending (lookup_retry_pending),
    .lookup_after_replay  (lookup_after_replay),
    .busy_ways            (busy_ways),
    .lookup_compute       (lookup_compute),
    .lookup_line_op       (lookup_line_op),
    .lookup_way           (lookup_way),
    .lookup_index         (lookup_index),
    .lookup_line          (lookup_line),
    .lookup_victim_line   (lookup_victim_line),
    .command_valid        (command_valid),
    .command_allocate     (command_allocate),
    .command_mshr_index   (command_mshr_index),
    .command_way          (command_way),
    .command_victim_valid (command_victim_valid),
    .command_victim_queue (command_victim_queue),
    .line_hit_valid       (line_hit_valid),
    .line_hit_index       (line_hit_index),
    .retire_valid         (retire_valid),
    .retire_grant         (retire_grant)
  );

  // ---------------------------------------------------------------------------
  // Law pipeline
  // ---------------------------------------------------------------------------
  logic                   replay_valid;
  logic [INDEX_WIDTH-1:0] replay_mshr_index;
  logic [63:0]            replay_event;
  logic [31:0]            replay_now;
  logic [33:0]            replay_policy;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]           replay_line;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   replay_accept;

  logic [63:0]            stage_event;
  logic [31:0]            stage_now;
  logic [33:0]            stage_policy;
  logic [113:0]           stage_line;

  logic                   verdict_valid;
  logic [19:0]            verdict_data;
  logic                   update_valid;
  logic [7:0]             update_function;
  logic [1:0]             update_verdict;
  logic [13:0]            update_length;

  logic                   way_write_valid;
  logic [1:0]             way_write_way;
  logic [7:0]             way_write_set;
  logic [127:0]           way_write_line;
  logic                   line_write_valid;
  logic [INDEX_WIDTH-1:0] line_write_index;
  logic [127:0]           line_write_data;

  aqm_law #(
    .DEPTH (DEPTH)
  ) u_law (
    .clk                  (clk),
    .reset_n              (reset_n),
    .slot_odd             (slot_odd),
    .head_queue           (head_event[63:52]),
    .lookup_event         ({lookup_queue, head_event[51:0]}),
    .lookup_now           (lookup_now),
    .lookup_policy        (policy_rdata),
    .lookup_compute       (lookup_compute),
    .lookup_line_op       (lookup_line_op),
    .lookup_way           (lookup_way),
    .lookup_index         (lookup_index),
    .lookup_line          (lookup_line),
    .lookup_victim_line   (lookup_victim_line),
    .lookup_retry_pending (lookup_retry_pending),
    .lookup_after_replay  (lookup_after_replay),
    .busy_ways            (busy_ways),
    .replay_valid         (replay_valid),
    .replay_mshr_index    (replay_mshr_index),
    .replay_event         (replay_event),
    .replay_now           (replay_now),
    .replay_policy        (replay_policy),
    .replay_line          (replay_line[113:0]),
    .replay_accept        (replay_accept),
    .stage_event          (stage_event),
    .stage_now            (stage_now),
    .stage_policy         (stage_policy),
    .stage_line           (stage_line),
    .verdict_valid        (verdict_valid),
    .verdict_data         (verdict_data),
    .update_valid         (update_valid),
    .update_function      (update_function),
    .update_verdict       (update_verdict),
    .update_length        (update_length),
    .way_write_valid      (way_write_valid),
    .way_write_way        (way_write_way),
    .way_write_set        (way_write_set),
    .way_write_line       (way_write_line),
    .line_write_valid     (line_write_valid),
    .line_write_index     (line_write_index),
    .line_write_data      (line_write_data)
  );

  // ---------------------------------------------------------------------------
  // Misses, replays and context memory
  // ---------------------------------------------------------------------------
  aqm_miss #(
    .DEPTH (DEPTH)
  ) u_miss (
    .clk                  (clk),
    .reset_n              (reset_n),
    .slot_odd             (slot_odd),
    .test_mode            (test_mode),
    .cm_req_valid         (cm_req_valid),
    .cm_req_write         (cm_req_write),
    .cm_req_queue         (cm_req_queue),
    .cm_req_data          (cm_req_data),
    .cm_req_ready         (cm_req_ready),
    .cm_rsp_valid         (cm_rsp_valid),
    .cm_rsp_queue         (cm_rsp_queue),
    .cm_rsp_data          (cm_rsp_data),
    .cm_rsp_ready         (cm_rsp_ready),
    .next_queue           (head_event[63:52]),
    .query_mshr_hit       (query_mshr_hit),
    .query_mshr_index     (query_mshr_index),
    .query_filled         (query_filled),
    .query_retiring       (query_retiring),
    .query_queue_parked   (query_queue_parked),
    .query_line           (query_line),
    .query_way_held       (query_way_held),
    .can_allocate         (can_allocate),
    .can_park             (can_park),
    .command_valid        (command_valid),
    .command_allocate     (command_allocate),
    .command_mshr_index   (command_mshr_index),
    .command_queue        (stage_event[63:52]),
    .command_way          (command_way),
    .command_victim_valid (command_victim_valid),
    .command_victim_queue (command_victim_queue),
    .command_victim_line  ({14'd0, stage_line}),
    .command_event        (stage_event),
    .command_now          (stage_now),
    .command_policy       (stage_policy),
    .line_hit_valid       (line_hit_valid),
    .line_hit_index       (line_hit_index),
    .replay_valid         (replay_valid),
    .replay_mshr_index    (replay_mshr_index),
    .replay_event         (replay_event),
    .replay_now           (replay_now),
    .replay_policy        (replay_policy),
    .replay_line          (replay_line),
    .replay_accept        (replay_accept),
    .line_write_valid     (line_write_valid),
    .line_write_index     (line_write_index),
    .line_write_data      (line_write_data),
    .retire_valid         (retire_valid),
    .retire_set           (retire_set),
    .retire_way           (retire_way),
    .retire_line          (retire_line),
    .retire_grant         (retire_grant)
  );

  // A retirement takes an odd edge on which no hit write uses its way SRAM
  assign retire_grant = slot_odd & retire_valid & ~sweep_active
                      & ~(way_write_valid & (way_write_way == retire_way));

  // ---------------------------------------------------------------------------
  // Verdicts and counters
  // ---------------------------------------------------------------------------
  aqm_vrd_fifo #(
    .DEPTH (CREDITS)
  ) u_vrd_fifo (
    .clk           (clk),
    .reset_n       (reset_n),
    .push_valid    (verdict_valid),
    .push_data     (verdict_data),
    .vrd_ready     (vrd_ready),
    .vrd_valid     (vrd_valid),
    .vrd_data      (vrd_data),
    .credit_return (vrd_credit_return)
  );

  logic         counter_read_valid;
  logic [7:0]   counter_read_function;
  logic [1:0]   counter_read_word;
  logic         counter_read_done;
  logic [31:0]  counter_read_data;
  logic         counter_sram_ce;
  logic         counter_sram_we;
  logic [7:0]   counter_sram_addr;
  logic [127:0] counter_sram_wdata;
  logic [127:0] counter_sram_rdata;

  aqm_counters #(
    .DEPTH (CREDITS)
  ) u_counter_engine (
    .clk             (clk),
    .reset_n         (reset_n),
    .sweep_active    (sweep_active),
    .sweep_index     (sweep_index),
    .update_valid    (update_valid),
    .update_function (update_function),
    .update_verdict  (update_verdict),
    .update_length   (update_length),
    .credit_return   (counter_credit_return),
    .read_valid      (counter_read_valid),
    .read_function   (counter_read_function),
    .read_word       (counter_read_word),
    .read_done       (counter_read_done),
    .read_data       (counter_read_data),
    .sram_ce         (counter_sram_ce),
    .sram_we         (counter_sram_we),
    .sram_addr       (counter_sram_addr),
    .sram_wdata      (counter_sram_wdata),
    .sram_rdata      (counter_sram_rdata)
  );

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  logic         request_level;
  logic         request_write;
  logic [15:0]  request_address;
  logic [31:0]  request_wdata;
  logic         acknowledge_level;
  logic [31:0]  response_rdata;
  logic         response_error;
  logic         regs_policy_ce;
  logic         regs_policy_we;
  logic [7:0]   regs_policy_addr;
  logic [33:0]  regs_policy_wdata;

  aqm_regs_core u_regs_core (
    .clk                   (clk),
    .reset_n               (reset_n),
    .core_ready            (core_ready),
    .slot_odd              (slot_odd),
    .sweep_active          (sweep_active),
    .request_level         (request_level),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_wdata         (request_wdata),
    .acknowledge_level     (acknowledge_level),
    .response_rdata        (response_rdata),
    .response_error        (response_error),
    .policy_ce             (regs_policy_ce),
    .policy_we             (regs_policy_we),
    .policy_addr           (regs_policy_addr),
    .policy_wdata          (regs_policy_wdata),
    .policy_rdata          (policy_rdata),
    .counter_read_valid    (counter_read_valid),
    .counter_read_function (counter_read_function),
    .counter_read_word     (counter_read_word),
    .counter_read_done     (counter_read_done),
    .counter_read_data     (counter_read_data)
  );

  aqm_ahb #(
    .PEB_DEPTH (PEB_DEPTH)
  ) u_ahb (
    .hclk              (hclk),
    .reset_n           (fabric_reset_n),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hburst            (hburst),
    .hprot             (hprot),
    .hmastlock         (hmastlock),
    .hready            (hready),
    .hwdata            (hwdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .core_ready        (core_ready)
  );

  // ---------------------------------------------------------------------------
  // SRAM ports
  // ---------------------------------------------------------------------------
  // Tag SRAM ports
  logic        tag_ce;
  logic        tag_we;
  logic [7:0]  tag_addr;
  logic [31:0] tag_wdata;

  assign tag_ce    = sweep_active | lookup_read | tag_write;
  assign tag_we    = sweep_active | tag_write;
  assign tag_addr  = sweep_active ? sweep_index : (slot_odd ? tag_write_set : lookup_set);
  assign tag_wdata = sweep_active ? 32'd0 : tag_write_word;

  aqm_sram_256x32 u_tag (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  // Policy SRAM ports
  logic        policy_ce;
  logic        policy_we;
  logic [7:0]  policy_addr;
  logic [33:0] policy_wdata;

  always_comb begin
    if (sweep_active) begin
      policy_ce    = 1'b1;
      policy_we    = 1'b1;
      policy_addr  = sweep_index;
      policy_wdata = POLICY_DEFAULT;
    end else if (slot_odd) begin
      policy_ce    = regs_policy_ce;
      policy_we    = regs_policy_we;
      policy_addr  = regs_policy_addr;
      policy_wdata = regs_policy_wdata;
    end else begin
      policy_ce    = lookup_read;
      policy_we    = 1'b0;
      policy_addr  = lookup_function;
      policy_wdata = regs_policy_wdata;
    end
  end

  aqm_sram_256x34 u_policy (
    .clk   (clk),
    .ce    (policy_ce),
    .we    (policy_we),
    .addr  (policy_addr),
    .wdata (policy_wdata),
    .rdata (policy_rdata)
  );

  // Way SRAM ports, a hit write ahead of a retirement
  logic [3:0]        way_ce;
  logic [3:0][7:0]   way_addr;
  logic [3:0][127:0] way_wdata;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (way_write_valid & (way_write_way == w[1:0])) begin
        way_ce[w]    = slot_odd;
        way_addr[w]  = slot_odd ? way_write_set : lookup_set;
        way_wdata[w] = way_write_line;
      end else begin
        way_ce[w]    = slot_odd ? (retire_grant & (retire_way == w[1:0])) : lookup_read;
        way_addr[w]  = slot_odd ? retire_set : lookup_set;
        way_wdata[w] = retire_line;
      end
    end
  end

  aqm_sram_256x128 u_way0 (
    .clk   (clk),
    .ce    (way_ce[0]),
    .we    (slot_odd),
    .addr  (way_addr[0]),
    .wdata (way_wdata[0]),
    .rdata (way_rdata[0])
  );

  aqm_sram_256x128 u_way1 (
    .clk   (clk),
    .ce    (way_ce[1]),
    .we    (slot_odd),
    .addr  (way_addr[1]),
    .wdata (way_wdata[1]),
    .rdata (way_rdata[1])
  );

  aqm_sram_256x128 u_way2 (
    .clk   (clk),
    .ce    (way_ce[2]),
    .we    (slot_odd),
    .addr  (way_addr[2]),
    .wdata (way_wdata[2]),
    .rdata (way_rdata[2])
  );

  aqm_sram_256x128 u_way3 (
    .clk   (clk),
    .ce    (way_ce[3]),
    .we    (slot_odd),
    .addr  (way_addr[3]),
    .wdata (way_wdata[3]),
    .rdata (way_rdata[3])
  );

  // Counter SRAM
  aqm_sram_256x128 u_counters (
    .clk   (clk),
    .ce    (counter_sram_ce),
    .we    (counter_sram_we),
    .addr  (counter_sram_addr),
    .wdata (counter_sram_wdata),
    .rdata (counter_sram_rdata)
  );

endmodule
