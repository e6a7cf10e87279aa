// -----------------------------------------------------------------------------
// aqm_tb_ahb_master.sv
// AHB-Lite master, default slave and second slave
// -----------------------------------------------------------------------------
module aqm_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] BUSY   = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ    = 2'd3;

  localparam int RESPONSE_OKAY    = 0;
  localparam int RESPONSE_ERROR   = 1;
  localparam int RESPONSE_ABORTED = 2;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  // With shared_bus set, hready comes from the slave that owns the data phase
  // (the block, a second slave with wait states, or the default slave), as in
  // a multi-slave fabric. Otherwise hready is tied to hreadyout. With
  // shared_reset clear, hresetn resets the block alone, and the master and
  // the other slaves go on running.
  bit          shared_bus        = 0;
  bit          shared_reset      = 1;
  int unsigned other_percent     = 0;
  int unsigned gap_percent       = 0;
  bit          random_attributes = 0;

  // ---------------------------------------------------------------------------
  // Transfers
  // ---------------------------------------------------------------------------
  typedef struct {
    int          id;
    bit          to_block;
    logic [1:0]  trans;
    bit          write;
    logic [15:0] address;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [31:0] wdata;
  } transfer_t;

  typedef enum int {OWNER_DEFAULT, OWNER_BLOCK, OWNER_OTHER} owner_t;

  transfer_t   requests [$];
  transfer_t   address_phase;
  transfer_t   data_phase;
  bit          address_valid;
  bit          data_valid;
  owner_t      owner;
  logic        other_ready;
  bit          error_first;
  int          next_id;
  int unsigned errors;
  int unsigned completed;

  bit          done       [int];
  logic [31:0] read_data  [int];
  int          response   [int];
  realtime     started_at [int];
  realtime     ended_at   [int];

  assign hready = !shared_bus               ? hreadyout :
                  (owner == OWNER_BLOCK)    ? hreadyout :
                  (owner == OWNER_OTHER)    ? other_ready : 1'b1;

  initial begin
    next_id       = 0;
    errors        = 0;
    completed     = 0;
    address_valid = 0;
    data_valid    = 0;
    owner         = OWNER_DEFAULT;
    other_ready   = 1'b1;
    error_first   = 0;
    drive_idle();
    hwdata        = '0;
  end

  function automatic void drive_idle();
    hsel      = 1'b0;
    haddr     = '0;
    htrans    = IDLE;
    hwrite    = 1'b0;
    hsize     = 3'd2;
    hburst    = '0;
    hprot     = 4'b0011;
    hmastlock = 1'b0;
  endfunction

  function automatic void fail(string message);
    $display("ERROR: %t AHB-Lite %s", $realtime, message);
    errors++;
  endfunction

  function automatic void finish(transfer_t item, int result, logic [31:0] data);
    done[item.id]      = 1;
    response[item.id]  = result;
    read_data[item.id] = data;
    ended_at[item.id]  = $realtime;
    completed++;
  endfunction

  // ---------------------------------------------------------------------------
  // Caller side
  // ---------------------------------------------------------------------------
  function automatic int post(bit to_block, logic [1:0] trans, bit write, logic [15:0] address,
                              logic [2:0] size, logic [2:0] burst, logic [31:0] wdata);
    transfer_t item;
    item.id       = next_id++;
    item.to_block = to_block;
    item.trans    = trans;
    item.write    = write;
    item.address  = address;
    item.size     = size;
    item.burst    = burst;
    item.wdata    = wdata;
    requests.push_back(item);
    return item.id;
  endfunction

  task automatic wait_done(int id, output logic [31:0] data, output int result);
    while (!done.exists(id))
      @(posedge hclk);
    data   = read_data[id];
    result = response[id];
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] data, output int result);
    int id;
    id = post(1, NONSEQ, 0, address, 3'd2, 3'd0, '0);
    wait_done(id, data, result);
  endtask

  task automatic write(logic [15:0] address, logic [31:0] wdata, output int result);
    logic [31:0] unused;
    int id;
    id = post(1, NONSEQ, 1, address, 3'd2, 3'd0, wdata);
    wait_done(id, unused, result);
  endtask

  // Latency from the edge that ends the address phase to the edge that ends the
  // data phase.
  function automatic realtime latency(int id);
    return ended_at[id] - started_at[id];
  endfunction

  function automatic void forget(int id);
    done.delete(id);
    read_data.delete(id);
    response.delete(id);
    started_at.delete(id);
    ended_at.delete(id);
  endfunction

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // With shared_reset set, the master is reset with the fabric, so transfers
  // in flight are lost. A transfer already queued at release is driven at
  // once, so its address phase is sampled by the first edge after the reset
  // ends.
  always @(negedge hresetn) begin
    if (shared_reset) begin
      if (address_valid)
        finish(address_phase, RESPONSE_ABORTED, '0);
      if (data_valid)
        finish(data_phase, RESPONSE_ABORTED, '0);
      address_valid = 0;
      data_valid    = 0;
      owner         = OWNER_DEFAULT;
      other_ready   = 1'b1;
      error_first   = 0;
      drive_idle();
    end
  end

  always @(posedge hresetn) begin
    if (shared_reset && !address_valid && requests.size() > 0) begin
      address_phase = requests.pop_front();
      address_valid = 1;
      drive_address();
    end
  end

  // Drives the next queued transfer at once, ahead of the bus cycle, so that
  // its address phase is sampled by the first hclk edge of the run.
  function automatic void drive_at_start();
    if (address_valid || requests.size() == 0) begin
      fail("no queued transfer to drive at the start");
      return;
    end
    address_phase = requests.pop_front();
    address_valid = 1;
    drive_address();
  endfunction

  function automatic void drive_address();
    hsel      = address_phase.to_block;
    haddr     = address_phase.address;
    htrans    = address_phase.trans;
    hwrite    = address_phase.write;
    hsize     = address_phase.size;
    hburst    = address_phase.burst;
    hprot     = random_attributes ? 4'($urandom) : 4'b0011;
    hmastlock = random_attributes ? 1'($urandom_range(7) == 0) : 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Bus cycle
  // ---------------------------------------------------------------------------
  // Sample at the rising edge of hclk and drive at the falling edge.
  initial begin
    bit        idle_to_block;
    bit        idle_in_data;
    bit        load;
    transfer_t filler;

    idle_in_data = 0;
    forever begin
      @(posedge hclk);
      load = 0;
      if (shared_reset && hresetn !== 1'b1) begin
        idle_in_data = 0;
        @(negedge hclk);
        continue;
      end

      // data phase checks
      if (data_valid && data_phase.to_block) begin
        if (hresp === 1'b1 && hready === 1'b0) begin
          if (error_first)
            fail("ERROR response longer than two cycles");
          error_first = 1;
        end else if (hresp === 1'b1) begin
          if (!error_first)
            fail("ERROR response without its first cycle");
        end else if (error_first) begin
          fail("ERROR response second cycle missing");
          error_first = 0;
        end
      end
      if (idle_in_data && (hready !== 1'b1 || hresp !== 1'b0))
        fail("IDLE or BUSY transfer not given a zero-wait OKAY");

      if (hready === 1'b1) begin
        idle_in_data = 0;
        if (data_valid && data_phase.to_block) begin
          if (data_phase.trans == IDLE || data_phase.trans == BUSY)
            finish(data_phase, hresp === 1'b0 ? RESPONSE_OKAY : RESPONSE_ERROR, '0);
          else
            finish(data_phase, hresp === 1'b0 ? RESPONSE_OKAY : RESPONSE_ERROR, hrdata);
        end
        error_first = 0;

        idle_to_block = !address_valid && hsel === 1'b1;
        data_valid    = address_valid;
        data_phase    = address_phase;
        address_valid = 0;
        if (data_valid && data_phase.to_block)
          started_at[data_phase.id] = $realtime;
        if (data_valid && data_phase.to_block && (data_phase.trans == IDLE || data_phase.trans == BUSY))
          idle_in_data = 1;
        if (idle_to_block)
          idle_in_data = 1;

        if (data_valid)
          owner = data_phase.to_block ? OWNER_BLOCK : OWNER_OTHER;
        else
          owner = idle_to_block ? OWNER_BLOCK : OWNER_DEFAULT;

        // next address phase
        load = 1;
        if (requests.size() > 0 && $urandom_range(99) >= gap_percent) begin
          if (other_percent > 0 && $urandom_range(99) < other_percent) begin
            filler.id       = -1;
            filler.to_block = 0;
            filler.trans    = NONSEQ;
            filler.write    = 1'($urandom_range(1));
            filler.address  = 16'($urandom);
            filler.size     = 3'd2;
            filler.burst    = 3'd0;
            filler.wdata    = $urandom;
            address_phase   = filler;
          end else begin
            address_phase = requests.pop_front();
          end
          address_valid = 1;
        end
      end

      @(negedge hclk);
      if (shared_reset && hresetn !== 1'b1)
        continue;

      // second slave wait states
      other_ready = (owner == OWNER_OTHER) ? ($urandom_range(2) == 0) : 1'b1;

      if (load) begin
        hwdata = (data_valid && data_phase.write) ? data_phase.wdata : 32'($urandom);
        if (address_valid) begin
          drive_address();
        end else begin
          drive_idle();
          if (random_attributes && $urandom_range(3) == 0) begin
            hsel  = 1'b1;
            haddr = 16'($urandom);
          end
        end
      end
    end
  end

endmodule
