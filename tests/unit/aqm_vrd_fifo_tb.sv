// -----------------------------------------------------------------------------
// aqm_vrd_fifo_tb.sv
// Verdict FIFO testbench
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module aqm_vrd_fifo_tb;

    localparam int DEPTH = 24;

    logic        clk = 1'b0;
    logic        reset_n = 1'b0;
    logic        push_valid = 1'b0;
    logic [19:0] push_data = '0;
    logic        vrd_ready = 1'b0;
    logic        vrd_valid;
    logic [19:0] vrd_data;
    logic        credit_return;

    always #1 clk = !clk;

    aqm_vrd_fifo #(
        .DEPTH (DEPTH)
    ) dut (
        .clk           (clk),
        .reset_n       (reset_n),
        .push_valid    (push_valid),
        .push_data     (push_data),
        .vrd_ready     (vrd_ready),
        .vrd_valid     (vrd_valid),
        .vrd_data      (vrd_data),
        .credit_return (credit_return)
    );

    // -------------------------------------------------------------------------
    // Scoreboard
    // -------------------------------------------------------------------------
    logic [19:0] expected [$];
    int          errors = 0;
    int          pushed = 0;
    int          transfers = 0;
    int          credits_back = 0;
    int          outstanding = 0;
    int          push_rate = 50;
    int          ready_rate = 70;
    logic        transfer_last = 1'b0;

    task automatic fail(input string what);
        $display("error: %s at %0t", what, $time);
        errors++;
    endtask

    always @(negedge clk) begin
        if (reset_n) begin
            if ((expected.size() != 0) !== vrd_valid) begin
                fail($sformatf("vrd_valid %b with %0d verdicts held", vrd_valid, expected.size()));
            end else if (vrd_valid && vrd_data !== expected[0]) begin
                fail($sformatf("vrd_data %h, expected %h", vrd_data, expected[0]));
            end
            if (credit_return !== transfer_last) begin
                fail("credit_return does not follow the transfer");
            end
        end
        if (credit_return) begin
            credits_back++;
            outstanding--;
        end

        // Output side
        vrd_ready = ($urandom_range(99) < ready_rate);
        transfer_last = vrd_valid && vrd_ready;
        if (transfer_last) begin
            void'(expected.pop_front());
            transfers++;
        end

        // Push side, bounded by the credits
        push_valid = reset_n && (outstanding < DEPTH) && ($urandom_range(99) < push_rate);
        push_data = 20'($urandom);
        if (push_valid) begin
            expected.push_back(push_data);
            pushed++;
            outstanding++;
        end
    end

    initial begin
        repeat (3) @(posedge clk);
        #0.5 reset_n = 1'b1;

        repeat (3000) @(posedge clk);

        // Fill while the port is stalled
        ready_rate = 0;
        push_rate = 100;
        repeat (100) @(posedge clk);
        if (expected.size() != DEPTH) fail($sformatf("%0d verdicts held, expected %0d", expected.size(), DEPTH));

        // Full rate out
        ready_rate = 100;
        push_rate = 0;
        repeat (60) @(posedge clk);
        push_rate = 100;
        repeat (1000) @(posedge clk);

        // Drain
        push_rate = 0;
        repeat (100) @(posedge clk);
        if (expected.size() != 0) fail("verdicts left after drain");
        if (credits_back != transfers) fail($sformatf("%0d credits for %0d transfers", credits_back, transfers));
        if (transfers != pushed) fail($sformatf("%0d transfers for %0d pushes", transfers, pushed));

        if (errors == 0) begin
            $display("aqm_vrd_fifo_tb PASS (%0d verdicts)", transfers);
        end else begin
            $display("aqm_vrd_fifo_tb FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
