// -----------------------------------------------------------------------------
// aqm_counters_tb.sv
// Counter-update buffer and engine testbench
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module aqm_counters_tb;

    localparam int DEPTH = 24;

    logic         clk = 1'b0;
    logic         reset_n = 1'b0;
    logic         sweep_active = 1'b0;
    logic [7:0]   sweep_index = 8'd0;
    logic         update_valid = 1'b0;
    logic [7:0]   update_function = 8'd0;
    logic [1:0]   update_verdict = 2'd0;
    logic [13:0]  update_length = 14'd0;
    logic [1:0]   credit_return;
    logic         read_valid = 1'b0;
    logic [7:0]   read_function = 8'd0;
    logic [1:0]   read_word = 2'd0;
    logic         read_done;
    logic [31:0]  read_data;
    logic         sram_ce;
    logic         sram_we;
    logic [7:0]   sram_addr;
    logic [127:0] sram_wdata;
    logic [127:0] sram_rdata;

    always #1 clk = !clk;

    aqm_counters #(
        .DEPTH (DEPTH)
    ) dut (
        .clk             (clk),
        .reset_n         (reset_n),
        .sweep_active    (sweep_active),
        .sweep_index     (sweep_index),
        .update_valid    (update_valid),
        .update_function (update_function),
        .update_verdict  (update_verdict),
        .update_length   (update_length),
        .credit_return   (credit_return),
        .read_valid      (read_valid),
        .read_function   (read_function),
        .read_word       (read_word),
        .read_done       (read_done),
        .read_data       (read_data),
        .sram_ce         (sram_ce),
        .sram_we         (sram_we),
        .sram_addr       (sram_addr),
        .sram_wdata      (sram_wdata),
        .sram_rdata      (sram_rdata)
    );

    aqm_sram_256x128 u_counters (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (sram_wdata),
        .rdata (sram_rdata)
    );

    // -------------------------------------------------------------------------
    // Reference
    // -------------------------------------------------------------------------
    // history[f][w] holds every value that word w of function f has taken, so
    // a read must return one of them: each update is in it or not.
    logic [31:0] total [256][4];
    logic [31:0] history [256][4][$];
    int          errors = 0;
    int          updates = 0;
    int          outstanding = 0;
    int          update_rate = 100;
    int          function_span = 256;
    int          reads = 0;
    int          window_start = 0;
    int          read_latency = 0;
    int          longest_read = 0;
    logic        reads_on = 1'b0;

    task automatic fail(input string what);
        $display("error: %s at %0t", what, $time);
        errors++;
    endtask

    function automatic void record(input int f, input int verdict, input int length);
        if (verdict == 2) begin
            total[f][3] += 32'(length);
        end
        total[f][verdict] += 32'd1;
        for (int w = 0; w < 4; w++) begin
            history[f][w].push_back(total[f][w]);
        end
    endfunction

    // Updates, one a cycle at most, each holding a credit until returned
    always @(negedge clk) begin
        if (credit_return > outstanding) fail("more credits returned than held");
        outstanding -= int'(credit_return);
        update_valid = reset_n && !sweep_active && (outstanding < DEPTH)
                     && ($urandom_range(99) < update_rate);
        update_function = 8'($urandom_range(function_span - 1));
        update_verdict = 2'($urandom_range(2));
        update_length = 14'($urandom_range(16383, 60));
        if (update_valid) begin
            outstanding++;
            updates++;
            record(update_function, update_verdict, update_length);
        end
    end

    // Reads, lowered on the edge that takes read_done
    task automatic counter_read(input int f, input int w, output logic [31:0] value);
        @(negedge clk);
        read_valid = 1'b1;
        read_function = 8'(f);
        read_word = 2'(w);
        read_latency = 0;
        do begin
            @(negedge clk);
            read_latency++;
        end while (!read_done);
        value = read_data;
        read_valid = 1'b0;
        reads++;
        if (read_latency > longest_read) longest_read = read_latency;
    endtask

    task automatic check_read(input int f, input int w);
        logic [31:0] value;
        logic        found;
        counter_read(f, w, value);
        found = (value == 32'd0);
        foreach (history[f][w][i]) begin
            if (history[f][w][i] == value) found = 1'b1;
        end
        if (!found) fail($sformatf("read of function %0d word %0d gave %0d, no state had it", f, w, value));
    endtask

    initial begin
        forever begin
            @(negedge clk);
            if (reads_on) check_read($urandom_range(function_span - 1), $urandom_range(3));
        end
    end

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------
    task automatic drain_and_compare(input string phase);
        logic [31:0] value;
        update_rate = 0;
        reads_on = 1'b0;
        repeat (200) @(posedge clk);
        if (outstanding != 0) fail($sformatf("%s: %0d credits not returned", phase, outstanding));
        for (int f = 0; f < 256; f++) begin
            for (int w = 0; w < 4; w++) begin
                counter_read(f, w, value);
                if (value !== total[f][w]) begin
                    fail($sformatf("%s: function %0d word %0d is %0d, expected %0d", phase, f, w, value,
                                   total[f][w]));
                end
            end
        end
    endtask

    initial begin
        for (int f = 0; f < 256; f++) begin
            for (int w = 0; w < 4; w++) begin
                total[f][w] = 32'd0;
            end
        end

        // Sweep over whatever the SRAM holds
        repeat (3) @(posedge clk);
        #0.5 reset_n = 1'b1;
        sweep_active = 1'b1;
        for (int index = 0; index < 256; index++) begin
            sweep_index = 8'(index);
            @(posedge clk);
            #0.5;
        end
        sweep_active = 1'b0;

        // Few functions: merges return credits at once, so updates keep flowing
        function_span = 4;
        window_start = updates;
        repeat (2000) @(posedge clk);
        $display("note: %0d updates in 2000 cycles on 4 functions", updates - window_start);
        if (updates - window_start < 1900) fail("merging did not keep one update a cycle");
        reads_on = 1'b1;
        repeat (3000) @(posedge clk);
        drain_and_compare("merged");

        // All functions at one update a cycle: the buffer never empties and
        // every read waits for the 64-cycle bound.
        function_span = 256;
        update_rate = 100;
        longest_read = 0;
        reads_on = 1'b1;
        repeat (6000) @(posedge clk);
        $display("note: longest counter read %0d cycles under full load", longest_read);
        if (read_valid && read_latency > 68) fail("counter read still waiting under full load");
        if (longest_read > 68) fail($sformatf("counter read took %0d cycles", longest_read));
        if (longest_read < 60) fail("full load did not hold the read back");
        drain_and_compare("full load");

        if (errors == 0) begin
            $display("aqm_counters_tb PASS (%0d updates, %0d reads)", updates, reads);
        end else begin
            $display("aqm_counters_tb FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("aqm_counters_tb FAIL (watchdog)");
        $finish;
    end

endmodule
