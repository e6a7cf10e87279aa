// -----------------------------------------------------------------------------
// aqm_sync_tb.sv
// Level and reset synchronizer testbench
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module aqm_sync_tb;

    logic       clk = 1'b0;
    logic       reset_in_n = 1'b0;
    logic       test_mode = 1'b0;
    logic       reset_n;
    logic [2:0] data_in = 3'd0;
    logic [2:0] data_out;
    int         errors = 0;

    always #1 clk = !clk;

    aqm_reset_sync u_reset_sync (
        .clk        (clk),
        .reset_in_n (reset_in_n),
        .test_mode  (test_mode),
        .reset_n    (reset_n)
    );

    aqm_sync #(
        .WIDTH (3)
    ) u_sync (
        .clk      (clk),
        .reset_n  (reset_n),
        .data_in  (data_in),
        .data_out (data_out)
    );

    task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
        if (seen !== wanted) begin
            $display("error: %s is %0h, expected %0h at %0t", what, seen, wanted, $time);
            errors++;
        end
    endtask

    initial begin
        // Release takes two edges
        repeat (3) @(posedge clk);
        #0.3 reset_in_n = 1'b1;
        @(posedge clk);
        #0.1 expect_equal("reset_n one edge after release", reset_n, 0);
        @(posedge clk);
        #0.1 expect_equal("reset_n two edges after release", reset_n, 1);

        // Level crosses in two edges
        data_in = 3'b101;
        @(posedge clk);
        #0.1 expect_equal("data one edge later", data_out, 3'b000);
        @(posedge clk);
        #0.1 expect_equal("data two edges later", data_out, 3'b101);

        // Assertion without a clock edge
        #0.3 reset_in_n = 1'b0;
        #0.1 expect_equal("reset_n right after assertion", reset_n, 0);
        @(posedge clk);
        #0.1 expect_equal("synchronized data in reset", data_out, 3'b000);

        // Test mode follows the port
        test_mode = 1'b1;
        #0.1 expect_equal("reset_n in test mode, port low", reset_n, 0);
        reset_in_n = 1'b1;
        #0.1 expect_equal("reset_n in test mode, port high", reset_n, 1);

        if (errors == 0) begin
            $display("aqm_sync_tb PASS");
        end else begin
            $display("aqm_sync_tb FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
