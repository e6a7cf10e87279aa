// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift of random streams through all scan chains
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS       = 8;
    localparam int FABRIC_CHAIN = 7;
    localparam int MAX_STREAM   = 1 << 16;
    localparam int SHOWN        = 4;

    // =========================================================================
    // Clocks and test inputs
    // =========================================================================
    logic clk = 1'b0;
    logic hclk = 1'b0;

    // hclk runs at a period other than clk's, so a flop on the wrong clock
    // breaks the stream of its chain instead of passing by coincidence.
    always #5 clk = !clk;
    always #7 hclk = !hclk;

    wire  [7:0] scan_in;
    wire  [7:0] scan_out;

    // =========================================================================
    // Netlist
    // =========================================================================
    sapodilla_aqm u_dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .hclk         (hclk),
        .hresetn      (1'b1),
        .evt_valid    (1'b0),
        .evt_ready    (),
        .evt_data     (64'd0),
        .vrd_valid    (),
        .vrd_ready    (1'b0),
        .vrd_data     (),
        .cm_req_valid (),
        .cm_req_ready (1'b0),
        .cm_req_write (),
        .cm_req_queue (),
        .cm_req_data  (),
        .cm_rsp_valid (1'b0),
        .cm_rsp_ready (),
        .cm_rsp_queue (12'd0),
        .cm_rsp_data  (128'd0),
        .time_ns      (32'd0),
        .hsel         (1'b0),
        .haddr        (16'd0),
        .htrans       (2'd0),
        .hwrite       (1'b0),
        .hsize        (3'd0),
        .hburst       (3'd0),
        .hprot        (4'd0),
        .hmastlock    (1'b0),
        .hready       (1'b1),
        .hwdata       (32'd0),
        .hreadyout    (),
        .hresp        (),
        .hrdata       (),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // =========================================================================
    // Settings
    // =========================================================================
    int unsigned length [CHAINS];
    int unsigned bits;
    int unsigned seed;
    int unsigned longest;
    bit          configured = 1'b0;
    bit          stream [CHAINS][MAX_STREAM];

    initial begin
        logic [31:0] state;
        int unsigned value;

        if (!$value$plusargs("bits=%d", bits) || bits == 0) begin
            $display("scan_shift_tb FAIL: +bits missing");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value == 0) begin
                $display("scan_shift_tb FAIL: +length%0d missing", chain);
                $finish;
            end
            length[chain] = value;
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        if (bits + longest > MAX_STREAM) begin
            $display("scan_shift_tb FAIL: %0d bits and a chain of %0d exceed %0d", bits, longest, MAX_STREAM);
            $finish;
        end

        // xorshift32, one seed per chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = seed * 32'h9e37_79b9 + 32'(chain + 1) * 32'h85eb_ca6b;
            if (state == 0) begin
                state = 32'h1;
            end
            for (int t = 0; t < bits + length[chain]; t++) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                stream[chain][t] = state[0];
            end
        end
        configured = 1'b1;
    end

    // =========================================================================
    // Shift and compare
    // =========================================================================
    // Bit t enters at negedge t. After t rising edges the last of L flops
    // holds bit t - L, inverted once per stage because SDFH has only QN.
    int unsigned compared [CHAINS];
    int unsigned mismatches [CHAINS];
    bit          finished [CHAINS];

    for (genvar c = 0; c < CHAINS; c++) begin : g_chain
        wire  shift_clock = (c == FABRIC_CHAIN) ? hclk : clk;
        logic shift_in = 1'b0;
        logic expected;

        assign scan_in[c] = shift_in;

        initial begin
            compared[c] = 0;
            mismatches[c] = 0;
            finished[c] = 1'b0;
            wait (configured);
            for (int t = 0; t < bits + length[c]; t++) begin
                @(negedge shift_clock);
                if (t >= length[c]) begin
                    expected = stream[c][t - length[c]] ^ length[c][0];
                    compared[c]++;
                    if (scan_out[c] !== expected) begin
                        mismatches[c]++;
                        if (mismatches[c] <= SHOWN) begin
                            $display("chain %0d bit %0d: expected %b, scan_out %b", c, t - length[c], expected, scan_out[c]);
                        end
                    end
                end
                shift_in = stream[c][t];
            end
            finished[c] = 1'b1;
        end
    end

    // =========================================================================
    // Result
    // =========================================================================
    initial begin
        bit pass;

        wait (configured);
        for (int chain = 0; chain < CHAINS; chain++) begin
            wait (finished[chain]);
        end
        pass = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("result chain %0d length %0d compared %0d mismatches %0d", chain, length[chain], compared[chain], mismatches[chain]);
            if (compared[chain] != bits || mismatches[chain] != 0) begin
                pass = 1'b0;
            end
        end
        $display("scan_shift_tb %s", pass ? "PASS" : "FAIL");
        $finish;
    end

    // Every chain is done within bits + longest cycles of hclk, the slower
    // clock, so twice that is the limit.
    initial begin
        wait (configured);
        repeat (2 * (bits + longest)) @(posedge hclk);
        $display("scan_shift_tb FAIL: simulation time limit");
        $finish;
    end

endmodule
