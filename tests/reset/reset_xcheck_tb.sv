// -----------------------------------------------------------------------------
// reset_xcheck_tb.sv
// Four-state port check after both resets
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_xcheck_tb;

    // =========================================================================
    // Stimulus
    // =========================================================================
    logic         clk = 1'b0;
    logic         hclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         hresetn = 1'b0;
    logic [31:0]  time_ns = '0;

    always #0.588 clk = !clk;
    always #1.25 hclk = !hclk;

    always @(posedge clk) begin
        time_ns <= time_ns + 32'd1;
    end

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
    logic [7:0]   scan_out;

    sapodilla_aqm u_dut (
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
        .time_ns      (time_ns),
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
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    // =========================================================================
    // Port checks
    // =========================================================================
    int failures = 0;

    // Narrower ports arrive zero-extended, so only their own bits can be unknown
    task automatic judge(input string point, input string name, input logic [127:0] value);
        if ($isunknown(value)) begin
            $display("FAIL %-14s %-13s %0h", point, name, value);
            failures++;
        end else begin
            $display("ok   %-14s %-13s %0h", point, name, value);
        end
    endtask

    task automatic report(input string point, input string name, input logic [127:0] value, input logic valid);
        if (valid === 1'b1) begin
            judge(point, name, value);
        end else begin
            $display("--   %-14s %-13s %0h (not judged)", point, name, value);
        end
    endtask

    task automatic check_ports(input string point);
        judge(point, "evt_ready", evt_ready);
        judge(point, "vrd_valid", vrd_valid);
        judge(point, "cm_req_valid", cm_req_valid);
        judge(point, "cm_rsp_ready", cm_rsp_ready);
        judge(point, "hreadyout", hreadyout);
        judge(point, "hresp", hresp);
        judge(point, "scan_out", scan_out);

        report(point, "vrd_data", vrd_data, vrd_valid);
        report(point, "cm_req_queue", cm_req_queue, cm_req_valid);
        report(point, "cm_req_write", cm_req_write, cm_req_valid);
        report(point, "cm_req_data", cm_req_data, cm_req_valid & cm_req_write);

        // hrdata has no valid cycle here, because no read takes place
        report(point, "hrdata", hrdata, 1'b0);
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================
    // Ports are sampled just before a rising clk edge so that every register
    // has settled from the previous edge.
    initial begin
        repeat (16) @(posedge clk);
        repeat (8) @(posedge hclk);

        @(negedge hclk);
        hresetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;

        repeat (8) @(posedge clk);
        repeat (8) @(posedge hclk);
        @(negedge clk);
        check_ports("after_release");

        repeat (256 + 32) @(posedge clk);
        @(negedge clk);
        check_ports("after_sweep");

        if (failures == 0) begin
            $display("reset_xcheck_tb PASS");
        end else begin
            $display("reset_xcheck_tb FAIL %0d ports unknown", failures);
        end
        $finish;
    end

    initial begin
        #5000;
        $display("reset_xcheck_tb FAIL time-out");
        $finish;
    end

endmodule
