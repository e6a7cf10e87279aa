// -----------------------------------------------------------------------------
// aqm_crossing_tb.sv
// AHB-Lite slave and register crossing testbench
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module aqm_crossing_tb;

    localparam int          PEB_DEPTH      = 16;
    localparam int          DEPTH          = PEB_DEPTH + 8;
    localparam logic [33:0] POLICY_DEFAULT = {1'b1, 1'b0, 16'd3125, 16'd5000};

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------
    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;
    logic reset_n;
    logic hreset_n;

    always #0.588 clk = !clk;
    always #1.25 hclk = !hclk;

    aqm_reset_sync u_core_reset (
        .clk (clk), .reset_in_n (rst_n), .test_mode (1'b0), .reset_n (reset_n)
    );
    aqm_reset_sync u_fabric_reset (
        .clk (hclk), .reset_in_n (hresetn), .test_mode (1'b0), .reset_n (hreset_n)
    );

    // -------------------------------------------------------------------------
    // Core side
    // -------------------------------------------------------------------------
    logic         sweep_active;
    logic [7:0]   sweep_index;
    logic         core_ready;
    logic         slot_odd;
    logic         request_level;
    logic         request_write;
    logic [15:0]  request_address;
    logic [31:0]  request_wdata;
    logic         acknowledge_level;
    logic [31:0]  response_rdata;
    logic         response_error;
    logic         policy_ce;
    logic         policy_we;
    logic [7:0]   policy_addr;
    logic [33:0]  policy_wdata;
    logic [33:0]  policy_rdata;
    logic         counter_read_valid;
    logic [7:0]   counter_read_function;
    logic [1:0]   counter_read_word;
    logic         counter_read_done;
    logic [31:0]  counter_read_data;
    logic         update_valid = 1'b0;
    logic [7:0]   update_function = 8'd0;
    logic [1:0]   update_verdict = 2'd0;
    logic [13:0]  update_length = 14'd0;
    logic [1:0]   credit_return;
    logic         counter_ce;
    logic         counter_we;
    logic [7:0]   counter_addr;
    logic [127:0] counter_wdata;
    logic [127:0] counter_rdata;

    aqm_init u_init (
        .clk (clk), .reset_n (reset_n), .sweep_active (sweep_active), .sweep_index (sweep_index),
        .core_ready (core_ready)
    );

    always_ff @(posedge clk) begin
        if (!reset_n) slot_odd <= 1'b0;
        else          slot_odd <= !slot_odd;
    end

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
        .policy_ce             (policy_ce),
        .policy_we             (policy_we),
        .policy_addr           (policy_addr),
        .policy_wdata          (policy_wdata),
        .policy_rdata          (policy_rdata),
        .counter_read_valid    (counter_read_valid),
        .counter_read_function (counter_read_function),
        .counter_read_word     (counter_read_word),
        .counter_read_done     (counter_read_done),
        .counter_read_data     (counter_read_data)
    );

    // Policy SRAM port as the top muxes it
    logic        policy_sram_ce;
    logic        policy_sram_we;
    logic [7:0]  policy_sram_addr;
    logic [33:0] policy_sram_wdata;

    assign policy_sram_ce    = sweep_active | (slot_odd & policy_ce);
    assign policy_sram_we    = sweep_active | policy_we;
    assign policy_sram_addr  = sweep_active ? sweep_index : policy_addr;
    assign policy_sram_wdata = sweep_active ? POLICY_DEFAULT : policy_wdata;

    aqm_sram_256x34 u_policy (
        .clk (clk), .ce (policy_sram_ce), .we (policy_sram_we), .addr (policy_sram_addr),
        .wdata (policy_sram_wdata), .rdata (policy_rdata)
    );

    aqm_counters #(
        .DEPTH (DEPTH)
    ) u_counter_engine (
        .clk             (clk),
        .reset_n         (reset_n),
        .sweep_active    (sweep_active),
        .sweep_index     (sweep_index),
        .update_valid    (update_valid),
        .update_function (update_function),
        .update_verdict  (update_verdict),
        .update_length   (update_length),
        .credit_return   (credit_return),
        .read_valid      (counter_read_valid),
        .read_function   (counter_read_function),
        .read_word       (counter_read_word),
        .read_done       (counter_read_done),
        .read_data       (counter_read_data),
        .sram_ce         (counter_ce),
        .sram_we         (counter_we),
        .sram_addr       (counter_addr),
        .sram_wdata      (counter_wdata),
        .sram_rdata      (counter_rdata)
    );

    aqm_sram_256x128 u_counters (
        .clk (clk), .ce (counter_ce), .we (counter_we), .addr (counter_addr), .wdata (counter_wdata),
        .rdata (counter_rdata)
    );

    // -------------------------------------------------------------------------
    // Fabric side
    // -------------------------------------------------------------------------
    logic        hsel = 1'b0;
    logic [15:0] haddr = '0;
    logic [1:0]  htrans = 2'd0;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = '0;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        data_phase_ours = 1'b0;
    logic        hready;

    // Another slave owns the bus ready unless this one is in its data phase
    assign hready = data_phase_ours ? hreadyout : 1'b1;

    aqm_ahb #(
        .PEB_DEPTH (PEB_DEPTH)
    ) u_ahb (
        .hclk              (hclk),
        .reset_n           (hreset_n),
        .hresetn           (hresetn),
        .hsel              (hsel),
        .haddr             (haddr),
        .htrans            (htrans),
        .hwrite            (hwrite),
        .hsize             (hsize),
        .hburst            (3'd0),
        .hprot             (4'd3),
        .hmastlock         (1'b0),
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

    // -------------------------------------------------------------------------
    // Counter load
    // -------------------------------------------------------------------------
    // Updates to every function at one a cycle keep the counter engine busy,
    // so a counter read waits for its 64-cycle bound.
    logic [31:0] total [256][4];
    int          outstanding = 0;
    logic        load_on = 1'b0;

    always @(negedge clk) begin
        outstanding -= int'(credit_return);
        if (!reset_n) begin
            outstanding = 0;
        end
        update_valid = load_on && core_ready && (outstanding < DEPTH);
        update_function = 8'($urandom_range(255));
        update_verdict = 2'($urandom_range(2));
        update_length = 14'($urandom_range(16383, 60));
        if (update_valid) begin
            outstanding++;
            total[update_function][update_verdict] += 32'd1;
            if (update_verdict == 2'd2) total[update_function][3] += 32'(update_length);
        end
    end

    // -------------------------------------------------------------------------
    // AHB-Lite master
    // -------------------------------------------------------------------------
    int errors = 0;
    int checks = 0;

    task automatic fail(input string what);
        $display("error: %s at %0t", what, $time);
        errors++;
    endtask

    // Called just after a rising hclk edge. A fabric reset abandons the access.
    task automatic ahb_access(input logic write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output logic error,
                              output logic aborted);
        logic response_seen;
        int   waits;
        aborted = 1'b0;
        error = 1'b0;
        rdata = '0;
        hsel = 1'b1;
        haddr = address;
        htrans = 2'd2;
        hwrite = write;
        hsize = size;
        do @(negedge hclk); while (!hready);
        @(posedge hclk);
        #0.1;
        data_phase_ours = 1'b1;
        hsel = 1'b0;
        htrans = 2'd0;
        hwdata = write ? wdata : 32'hDEAD_BEEF;
        response_seen = 1'b0;
        waits = 0;
        forever begin
            @(negedge hclk);
            if (!hresetn) begin
                aborted = 1'b1;
                break;
            end
            if (hready) break;
            if (response_seen && !hresp) fail("ERROR response fell before its second cycle");
            response_seen = hresp;
            waits++;
            if (waits > 3000) begin
                fail($sformatf("access to %h never completed", address));
                aborted = 1'b1;
                break;
            end
        end
        if (!aborted) begin
            rdata = hrdata;
            error = hresp;
            if (hresp && !response_seen) fail($sformatf("ERROR of %h without its first cycle", address));
            if (!hresp && response_seen) fail($sformatf("OKAY of %h after an ERROR cycle", address));
        end
        @(posedge hclk);
        #0.1;
        data_phase_ours = 1'b0;
    endtask

    // A new request must find the core idle or with the old one dropped
    int raised_over_dropped = 0;

    always @(posedge request_level) begin
        if (u_regs_core.state_q != u_regs_core.IDLE) begin
            if (!u_regs_core.dropped_q) fail("request raised while the core serves an older one");
            else raised_over_dropped++;
        end
    end

    // Request data changes only where a request rises, never at a reset
    logic [48:0] request_data_last = '0;
    logic        request_level_last = 1'b0;

    always @(posedge hclk) begin
        #0.05;
        if ({request_write, request_address, request_wdata} !== request_data_last
                && !(request_level && !request_level_last) && request_data_last !== '0) begin
            fail("request data changed without a new request");
        end
        request_data_last = {request_write, request_address, request_wdata};
        request_level_last = request_level;
    end

    // No transfer can complete on the edge after a fabric reset is asserted
    always @(negedge hresetn) begin
        #0.01;
        if (hreadyout !== 1'b0) fail("hreadyout high after hresetn fell");
    end

    task automatic fabric_edge();
        @(posedge hclk);
        #0.1;
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] wanted);
        logic [31:0] value;
        logic        error;
        logic        aborted;
        ahb_access(1'b0, address, 3'd2, '0, value, error, aborted);
        checks++;
        if (aborted || error || value !== wanted) begin
            fail($sformatf("read %h gave %h (error %b), expected %h", address, value, error, wanted));
        end
    endtask

    task automatic expect_write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] value;
        logic        error;
        logic        aborted;
        ahb_access(1'b1, address, 3'd2, data, value, error, aborted);
        checks++;
        if (aborted || error) fail($sformatf("write %h failed (error %b)", address, error));
    endtask

    task automatic expect_error(input logic write, input logic [15:0] address, input logic [2:0] size);
        logic [31:0] value;
        logic        error;
        logic        aborted;
        ahb_access(write, address, size, 32'h1234_5678, value, error, aborted);
        checks++;
        if (aborted || !error) fail($sformatf("access %h (write %b size %0d) was not an ERROR", address, write, size));
    endtask

    task automatic wait_core_ready();
        logic [31:0] value;
        logic        error;
        logic        aborted;
        do begin
            ahb_access(1'b0, 16'h0004, 3'd2, '0, value, error, aborted);
        end while (value !== 32'd1);
    endtask

    function automatic logic [31:0] time_word(input int interval, input int target);
        return {16'(interval), 16'(target)};
    endfunction

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------
    initial begin
        logic [31:0] value;
        logic        error;
        logic        aborted;

        for (int f = 0; f < 256; f++) begin
            for (int w = 0; w < 4; w++) total[f][w] = 32'd0;
        end

        #20 rst_n = 1'b1;
        fabric_edge();
        hresetn = 1'b1;
        fabric_edge();
        wait_core_ready();

        // Fabric registers
        expect_read(16'h0000, 32'h4151_4D01);
        expect_read(16'h0004, 32'd1);
        expect_read(16'h0008, 32'(PEB_DEPTH));

        // IDLE and BUSY get zero-wait OKAY
        for (int kind = 0; kind < 2; kind++) begin
            hsel = 1'b1;
            htrans = 2'(kind);
            fabric_edge();
            hsel = 1'b0;
            htrans = 2'd0;
            #0.5;
            if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("IDLE or BUSY transfer was not zero-wait OKAY");
            checks++;
        end

        // Policy defaults, write and read back
        expect_read(16'h1000 + 16'd8 * 16'd5, time_word(3125, 5000));
        expect_read(16'h1004 + 16'd8 * 16'd5, 32'd2);
        expect_write(16'h1000 + 16'd8 * 16'd5, time_word(100, 7000));
        expect_read(16'h1000 + 16'd8 * 16'd5, time_word(128, 7000));
        expect_write(16'h1004 + 16'd8 * 16'd5, 32'hFFFF_FFFD);
        expect_read(16'h1004 + 16'd8 * 16'd5, 32'd1);
        expect_read(16'h1000 + 16'd8 * 16'd5, time_word(128, 7000));
        expect_write(16'h1000 + 16'd8 * 16'd255, time_word(4000, 123));
        expect_read(16'h1000 + 16'd8 * 16'd255, time_word(4000, 123));
        expect_read(16'h1000 + 16'd8 * 16'd254, time_word(3125, 5000));

        // Errors
        expect_error(1'b0, 16'h0000, 3'd1);
        expect_error(1'b0, 16'h0000, 3'd0);
        expect_error(1'b0, 16'h0002, 3'd2);
        expect_error(1'b0, 16'h0010, 3'd2);
        expect_error(1'b0, 16'h1800, 3'd2);
        expect_error(1'b0, 16'h3000, 3'd2);
        expect_error(1'b1, 16'h0000, 3'd2);
        expect_error(1'b1, 16'h0004, 3'd2);
        expect_error(1'b1, 16'h2000, 3'd2);
        expect_error(1'b1, 16'h1000, 3'd1);

        // Counters under load, then exact after the load stops
        load_on = 1'b1;
        for (int i = 0; i < 20; i++) begin
            ahb_access(1'b0, 16'h2000 + 16'($urandom_range(4095) & 16'hFFC), 3'd2, '0, value, error, aborted);
            checks++;
            if (error || aborted) fail("counter read under load failed");
        end
        load_on = 1'b0;
        repeat (200) fabric_edge();
        for (int f = 0; f < 256; f += 51) begin
            for (int w = 0; w < 4; w++) begin
                expect_read(16'h2000 + 16'(16 * f + 4 * w), total[f][w]);
            end
        end

        // ---------------------------------------------------------------------
        // Fabric reset alone during a counter read held back by load
        // ---------------------------------------------------------------------
        load_on = 1'b1;
        repeat (20) fabric_edge();
        fork
            ahb_access(1'b0, 16'h2010, 3'd2, '0, value, error, aborted);
            begin
                wait (request_level === 1'b1);
                repeat (3) fabric_edge();
                #0.4 hresetn = 1'b0;
                #10 ;
                @(posedge hclk);
                #0.1 hresetn = 1'b1;
            end
        join
        if (!aborted) fail("fabric reset did not abort the access");
        if (u_regs_core.state_q == u_regs_core.IDLE) fail("the core was not still serving the old read");
        // The next access is a write, whose response must not be the old read's
        expect_write(16'h1000 + 16'd8 * 16'd7, time_word(1000, 2222));
        load_on = 1'b0;
        expect_read(16'h1000 + 16'd8 * 16'd7, time_word(1000, 2222));
        if (raised_over_dropped == 0) fail("the new request did not meet the dropped one");

        // Fabric reset at every point of a short policy access
        for (int offset = 0; offset < 10; offset++) begin
            fork
                ahb_access(1'b0, 16'h1000 + 16'd8 * 16'd7, 3'd2, '0, value, error, aborted);
                begin
                    wait (request_level === 1'b1);
                    repeat (offset) fabric_edge();
                    #0.4 hresetn = 1'b0;
                    #3 ;
                    @(posedge hclk);
                    #0.1 hresetn = 1'b1;
                end
            join
            if (!aborted && (error || value !== time_word(1000, 2222 + offset))) begin
                fail($sformatf("access cut by a fabric reset returned %h", value));
            end
            expect_write(16'h1000 + 16'd8 * 16'd7, time_word(1000, 2223 + offset));
            expect_read(16'h1000 + 16'd8 * 16'd7, time_word(1000, 2223 + offset));
        end
        expect_write(16'h1000 + 16'd8 * 16'd7, time_word(1000, 2222));

        // ---------------------------------------------------------------------
        // Fabric reset alone, then an access in the first cycle after it
        // ---------------------------------------------------------------------
        for (int round = 0; round < 2; round++) begin
            fabric_edge();
            #0.4 hresetn = 1'b0;
            #10 ;
            @(posedge hclk);
            #0.1 hresetn = 1'b1;
            if (round == 0) expect_read(16'h0000, 32'h4151_4D01);
            else            expect_read(16'h1000 + 16'd8 * 16'd7, time_word(1000, 2222));
        end

        // ---------------------------------------------------------------------
        // Core reset alone during an access and in the first cycle after it
        // ---------------------------------------------------------------------
        load_on = 1'b1;
        repeat (20) fabric_edge();
        fork
            ahb_access(1'b0, 16'h2020, 3'd2, '0, value, error, aborted);
            begin
                wait (request_level === 1'b1);
                repeat (3) fabric_edge();
                #0.3 rst_n = 1'b0;
                #10 rst_n = 1'b1;
            end
        join
        checks++;
        if (aborted || !error) fail("an access across a core reset did not end in ERROR");
        load_on = 1'b0;

        // First cycle after the core reset ends: core side ERROR, fabric side OKAY
        fabric_edge();
        #0.3 rst_n = 1'b0;
        #10 ;
        @(posedge clk);
        #0.1 rst_n = 1'b1;
        fabric_edge();
        expect_error(1'b0, 16'h1000, 3'd2);
        expect_read(16'h0000, 32'h4151_4D01);
        expect_read(16'h0004, 32'd0);
        wait_core_ready();
        expect_read(16'h1000 + 16'd8 * 16'd7, time_word(3125, 5000));
        expect_read(16'h2000 + 16'd16 * 16'd9, 32'd0);

        if (errors == 0) begin
            $display("aqm_crossing_tb PASS (%0d checks)", checks);
        end else begin
            $display("aqm_crossing_tb FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #200us;
        $display("aqm_crossing_tb FAIL (watchdog)");
        $finish;
    end

endmodule
