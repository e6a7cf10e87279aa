// -----------------------------------------------------------------------------
// aqm_clock_gate_tb.sv
// Clock gate testbench on the kit cell model
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module aqm_clock_gate_tb;

    logic clk = 1'b0;
    logic enable = 1'b0;
    logic test_enable = 1'b0;
    logic gated_clk;
    int   pulses = 0;
    int   errors = 0;

    always #5 clk = !clk;

    aqm_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) pulses++;

    task automatic count_pulses(input string what, input int wanted);
        pulses = 0;
        repeat (4) @(negedge clk);
        if (pulses != wanted) begin
            $display("error: %s gave %0d pulses, expected %0d", what, pulses, wanted);
            errors++;
        end
    endtask

    initial begin
        @(negedge clk);
        count_pulses("enable low", 0);
        enable = 1'b1;
        count_pulses("enable high", 4);
        enable = 1'b0;
        test_enable = 1'b1;
        count_pulses("test enable high", 4);
        test_enable = 1'b0;

        // Enable rising while the clock is high must not shorten a pulse
        @(posedge clk);
        #1 enable = 1'b1;
        #1 if (gated_clk !== 1'b0) begin
            $display("error: enable passed while the clock was high");
            errors++;
        end
        enable = 1'b0;

        if (errors == 0) begin
            $display("aqm_clock_gate_tb PASS");
        end else begin
            $display("aqm_clock_gate_tb FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
