// -----------------------------------------------------------------------------
// aqm_sram_tb.sv
// SRAM wrapper testbench
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module aqm_sram_tb;

    logic         clk = 1'b0;
    logic         ce = 1'b0;
    logic         we = 1'b0;
    logic [7:0]   addr = 8'd0;
    logic [127:0] wdata = '0;
    logic [127:0] way_rdata;
    logic [31:0]  tag_rdata;
    logic [33:0]  policy_rdata;
    int           errors = 0;

    always #1 clk = !clk;

    aqm_sram_256x128 u_way (
        .clk (clk), .ce (ce), .we (we), .addr (addr), .wdata (wdata), .rdata (way_rdata)
    );
    aqm_sram_256x32 u_tag (
        .clk (clk), .ce (ce), .we (we), .addr (addr), .wdata (wdata[31:0]), .rdata (tag_rdata)
    );
    aqm_sram_256x34 u_policy (
        .clk (clk), .ce (ce), .we (we), .addr (addr), .wdata (wdata[33:0]), .rdata (policy_rdata)
    );

    function automatic logic [127:0] pattern(input int index, input int round);
        return {4{32'(index * 32'h0101_0101) ^ 32'(round * 32'h5A5A_A5A5)}};
    endfunction

    task automatic access(input logic write, input int index, input logic [127:0] data);
        @(negedge clk);
        ce = 1'b1;
        we = write;
        addr = 8'(index);
        wdata = data;
        @(negedge clk);
        ce = 1'b0;
        we = 1'b0;
    endtask

    task automatic check_read(input int index, input logic [127:0] data);
        access(1'b0, index, '0);
        if (way_rdata !== data || tag_rdata !== data[31:0] || policy_rdata !== data[33:0]) begin
            $display("error: read of %0d gave %h %h %h, expected %h", index, way_rdata, tag_rdata,
                     policy_rdata, data);
            errors++;
        end
    endtask

    initial begin
        // Two rounds, so a write must replace the old word
        for (int round = 0; round < 2; round++) begin
            for (int index = 0; index < 256; index++) begin
                access(1'b1, index, pattern(index, round));
            end
            for (int index = 0; index < 256; index += 17) begin
                check_read(index, pattern(index, round));
            end
        end

        if (errors == 0) begin
            $display("aqm_sram_tb PASS");
        end else begin
            $display("aqm_sram_tb FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
