// -----------------------------------------------------------------------------
// scan_tie_tb.sv
// Scan outputs of the RTL held low
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module aqm_scan_tie_tb;

  localparam int FUNCTION_CYCLES = 400;
  localparam int TEST_CYCLES     = 400;

  // ---------------------------------------------------------------------------
  // Clocks and resets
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
  logic         evt_ready;
  logic         vrd_valid;
  logic [19:0]  vrd_data;
  logic         cm_req_valid;
  logic         cm_req_write;
  logic [11:0]  cm_req_queue;
  logic [127:0] cm_req_data;
  logic         cm_rsp_ready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in   = '0;
  logic [7:0]   scan_out;

  sapodilla_aqm dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .evt_valid    (1'b0),
    .evt_ready    (evt_ready),
    .evt_data     (64'd0),
    .vrd_valid    (vrd_valid),
    .vrd_ready    (1'b1),
    .vrd_data     (vrd_data),
    .cm_req_valid (cm_req_valid),
    .cm_req_ready (1'b1),
    .cm_req_write (cm_req_write),
    .cm_req_queue (cm_req_queue),
    .cm_req_data  (cm_req_data),
    .cm_rsp_valid (1'b0),
    .cm_rsp_ready (cm_rsp_ready),
    .cm_rsp_queue (12'd0),
    .cm_rsp_data  (128'd0),
    .time_ns      (32'd0),
    .hsel         (1'b0),
    .haddr        (16'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd2),
    .hburst       (3'd0),
    .hprot        (4'd0),
    .hmastlock    (1'b0),
    .hready       (1'b1),
    .hwdata       (32'd0),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Scan output check
  // ---------------------------------------------------------------------------
  // Before scan insertion every scan output is tied low, whatever the test
  // inputs do, in both clock domains.
  int unsigned errors = 0;

  task automatic check_scan_out(string edge_name);
    if (scan_out !== 8'd0) begin
      errors++;
      if (errors <= 10)
        $display("ERROR: %t scan_out is %b at a %s edge, scan_en %b, test_mode %b",
                 $realtime, scan_out, edge_name, scan_en, test_mode);
    end
  endtask

  always @(negedge clk)
    check_scan_out("clk");

  always @(negedge hclk)
    check_scan_out("hclk");

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    hresetn = 1'b1;

    // functional mode with random scan inputs
    repeat (FUNCTION_CYCLES) begin
      @(posedge clk);
      #0.1;
      scan_in = 8'($urandom);
    end

    // test mode with the scan enable toggling
    test_mode = 1'b1;
    repeat (TEST_CYCLES) begin
      @(posedge clk);
      #0.1;
      scan_en = 1'($urandom);
      scan_in = 8'($urandom);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d edges with scan_out not low", errors);
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
