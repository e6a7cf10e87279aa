// -----------------------------------------------------------------------------
// aqm_init_tb.sv
// Initialization sweep testbench
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module aqm_init_tb;

    logic       clk = 1'b0;
    logic       reset_n = 1'b0;
    logic       sweep_active;
    logic [7:0] sweep_index;
    logic       core_ready;
    int         errors = 0;

    always #1 clk = !clk;

    aqm_init dut (
        .clk          (clk),
        .reset_n      (reset_n),
        .sweep_active (sweep_active),
        .sweep_index  (sweep_index),
        .core_ready   (core_ready)
    );

    task automatic fail(input string what);
        $display("error: %s at %0t", what, $time);
        errors++;
    endtask

    // Every cycle from the one after release is checked at its falling edge
    task automatic check_sweep();
        for (int cycle = 0; cycle < 300; cycle++) begin
            @(negedge clk);
            if (cycle < 256) begin
                if (sweep_active !== 1'b1 || sweep_index !== 8'(cycle) || core_ready !== 1'b0) begin
                    fail($sformatf("cycle %0d: active %b index %0d ready %b", cycle, sweep_active,
                                   sweep_index, core_ready));
                end
            end else if (sweep_active !== 1'b0 || core_ready !== 1'b1) begin
                fail($sformatf("cycle %0d: active %b ready %b after the sweep", cycle, sweep_active, core_ready));
            end
        end
    endtask

    initial begin
        repeat (3) @(posedge clk);
        if (core_ready !== 1'b0) fail("core_ready in reset");
        #0.2 reset_n = 1'b1;
        check_sweep();

        // Reset in the middle of a second sweep restarts it
        @(posedge clk);
        #0.2 reset_n = 1'b0;
        @(posedge clk);
        #0.2 reset_n = 1'b1;
        repeat (100) @(posedge clk);
        #0.2 reset_n = 1'b0;
        @(posedge clk);
        #0.2 if (core_ready !== 1'b0) fail("core_ready after reset");
        reset_n = 1'b1;
        check_sweep();

        if (errors == 0) begin
            $display("aqm_init_tb PASS");
        end else begin
            $display("aqm_init_tb FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
