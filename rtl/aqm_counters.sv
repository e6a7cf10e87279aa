// -----------------------------------------------------------------------------
// aqm_counters.sv
// Counter-update buffer and counter SRAM engine
// -----------------------------------------------------------------------------
module aqm_counters #(
    parameter int DEPTH = 24
) (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         sweep_active,
    input  logic [7:0]   sweep_index,

    input  logic         update_valid,
    input  logic [7:0]   update_function,
    input  logic [1:0]   update_verdict,
    input  logic [13:0]  update_length,
    output logic [1:0]   credit_return,

    input  logic         read_valid,
    input  logic [7:0]   read_function,
    input  logic [1:0]   read_word,
    output logic         read_done,
    output logic [31:0]  read_data,

    output logic         sram_ce,
    output logic         sram_we,
    output logic [7:0]   sram_addr,
    output logic [127:0] sram_wdata,
    input  logic [127:0] sram_rdata
);

    localparam int INDEX_WIDTH = $clog2(DEPTH);
    // An entry waits for at most the DEPTH entries ahead of it and one forced
    // read, two cycles each, and takes at most one merge a cycle, so 8-bit
    // counts and a 22-bit byte sum (255 frames of 16,383 bytes) never wrap.
    localparam int BYTES_WIDTH = 22;

    typedef struct packed {
        logic [7:0]             passed;
        logic [7:0]             marked;
        logic [7:0]             dropped;
        logic [BYTES_WIDTH-1:0] bytes;
    } delta_t;

    // -------------------------------------------------------------------------
    // Buffer entries
    // -------------------------------------------------------------------------
    logic                   entry_valid_q    [DEPTH];
    logic [7:0]             entry_function_q [DEPTH];
    delta_t                 entry_delta_q    [DEPTH];
    logic [INDEX_WIDTH-1:0] head_q;
    logic [INDEX_WIDTH-1:0] tail_q;
    logic                   phase_q;

    // -------------------------------------------------------------------------
    // Engine slot choice
    // -------------------------------------------------------------------------
    logic       head_valid;
    logic       read_pending;
    logic       read_go;
    logic       rmw_go;
    logic       pop_now;
    logic [6:0] wait_count_q;
    logic       read_done_q;

    assign head_valid   = entry_valid_q[head_q];
    assign read_pending = read_valid & !read_done_q;

    // A read takes a slot that finds the buffer empty, which merging frees
    // at full load, or the next slot once it has waited 64 cycles.
    assign read_go = !phase_q & read_pending & (!head_valid | wait_count_q[6]);
    assign rmw_go  = !phase_q & head_valid & !read_go;
    assign pop_now = rmw_go;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            wait_count_q <= 7'd0;
        end else if (!read_pending) begin
            wait_count_q <= 7'd0;
        end else if (!wait_count_q[6]) begin
            wait_count_q <= wait_count_q + 7'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Update match
    // -------------------------------------------------------------------------
    logic                   update_valid_q;
    logic [7:0]             update_function_q;
    delta_t                 update_delta_q;
    logic [DEPTH-1:0]       match_q;
    logic [DEPTH-1:0]       match_next;
    logic                   merge;
    logic                   allocate;
    delta_t                 update_delta;

    assign merge    = update_valid_q & (|match_q);
    assign allocate = update_valid_q & !(|match_q);

    // Entries leaving for the engine at this edge are not matched, and an
    // entry allocated at this edge is.
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            match_next[i] = (entry_valid_q[i]
                             & !(pop_now & (head_q == INDEX_WIDTH'(i)))
                             & (entry_function_q[i] == update_function))
                          | (allocate
                             & (tail_q == INDEX_WIDTH'(i))
                             & (update_function_q == update_function));
        end
    end

    always_comb begin
        update_delta         = '0;
        update_delta.passed  = {7'd0, update_verdict == 2'd0};
        update_delta.marked  = {7'd0, update_verdict == 2'd1};
        update_delta.dropped = {7'd0, update_verdict == 2'd2};
        if (update_verdict == 2'd2) begin
            update_delta.bytes = BYTES_WIDTH'(update_length);
        end
    end

    always_ff @(posedge clk) begin
        update_function_q <= update_function;
        update_delta_q    <= update_delta;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            update_valid_q <= 1'b0;
            match_q        <= '0;
        end else begin
            update_valid_q <= update_valid;
            match_q        <= update_valid ? match_next : '0;
        end
    end

    // -------------------------------------------------------------------------
    // Merge datapath
    // -------------------------------------------------------------------------
    delta_t matched_delta;
    delta_t merged_delta;

    always_comb begin
        matched_delta = '0;
        for (int i = 0; i < DEPTH; i++) begin
            if (match_q[i]) begin
                matched_delta = matched_delta | entry_delta_q[i];
            end
        end
    end

    always_comb begin
        merged_delta.passed  = matched_delta.passed + update_delta_q.passed;
        merged_delta.marked  = matched_delta.marked + update_delta_q.marked;
        merged_delta.dropped = matched_delta.dropped + update_delta_q.dropped;
        merged_delta.bytes   = matched_delta.bytes + update_delta_q.bytes;
    end

    // -------------------------------------------------------------------------
    // Buffer update
    // -------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (merge & match_q[i]) begin
                entry_delta_q[i] <= merged_delta;
            end else if (allocate & (tail_q == INDEX_WIDTH'(i))) begin
                entry_function_q[i] <= update_function_q;
                entry_delta_q[i]    <= update_delta_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            for (int i = 0; i < DEPTH; i++) begin
                entry_valid_q[i] <= 1'b0;
            end
            head_q <= '0;
            tail_q <= '0;
        end else begin
            for (int i = 0; i < DEPTH; i++) begin
                if (pop_now & (head_q == INDEX_WIDTH'(i))) begin
                    entry_valid_q[i] <= 1'b0;
                end else if (allocate & (tail_q == INDEX_WIDTH'(i))) begin
                    entry_valid_q[i] <= 1'b1;
                end
            end
            if (pop_now) begin
                head_q <= (head_q == INDEX_WIDTH'(DEPTH - 1)) ? '0 : head_q + 1'b1;
            end
            if (allocate) begin
                tail_q <= (tail_q == INDEX_WIDTH'(DEPTH - 1)) ? '0 : tail_q + 1'b1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Read stage
    // -------------------------------------------------------------------------
    // Read edges are those closing a cycle with phase_q low. The line is read
    // there and the new line is registered at the next edge.
    logic       access_rmw_q;
    logic       access_read_q;
    logic [7:0] access_function_q;
    logic [1:0] access_word_q;
    delta_t     access_delta_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            phase_q       <= 1'b0;
            access_rmw_q  <= 1'b0;
            access_read_q <= 1'b0;
        end else begin
            phase_q       <= !phase_q;
            access_rmw_q  <= rmw_go;
            access_read_q <= read_go;
        end
    end

    // A merge into the head at the edge that pops it goes with the head
    always_ff @(posedge clk) begin
        if (!phase_q) begin
            access_function_q <= rmw_go ? entry_function_q[head_q] : read_function;
            access_word_q     <= read_word;
            access_delta_q    <= (merge & match_q[head_q]) ? merged_delta : entry_delta_q[head_q];
        end
    end

    // -------------------------------------------------------------------------
    // Modify and write stage
    // -------------------------------------------------------------------------
    // The previous line is written at the end of the cycle in which this one
    // is read back, so a line of the same function is taken from the write
    // register.
    logic         write_valid_q;
    logic [7:0]   write_function_q;
    logic [127:0] write_line_q;
    logic [127:0] base_line;
    logic [127:0] new_line;
    logic [31:0]  read_data_q;
    logic [1:0]   credit_q;

    assign base_line = (write_valid_q & (write_function_q == access_function_q))
                     ? write_line_q
                     : sram_rdata;

    assign new_line[31:0]   = base_line[31:0]   + 32'(access_delta_q.passed);
    assign new_line[63:32]  = base_line[63:32]  + 32'(access_delta_q.marked);
    assign new_line[95:64]  = base_line[95:64]  + 32'(access_delta_q.dropped);
    assign new_line[127:96] = base_line[127:96] + 32'(access_delta_q.bytes);

    always_ff @(posedge clk) begin
        if (phase_q) begin
            write_function_q <= access_function_q;
            write_line_q     <= new_line;
        end
    end

    always_ff @(posedge clk) begin
        if (phase_q & access_read_q) begin
            case (access_word_q)
                2'd0:    read_data_q <= base_line[31:0];
                2'd1:    read_data_q <= base_line[63:32];
                2'd2:    read_data_q <= base_line[95:64];
                default: read_data_q <= base_line[127:96];
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_valid_q <= 1'b0;
            read_done_q   <= 1'b0;
            credit_q      <= 2'd0;
        end else begin
            if (phase_q) begin
                write_valid_q <= access_rmw_q;
            end
            read_done_q <= phase_q & access_read_q;
            credit_q    <= {1'b0, merge} + {1'b0, phase_q & write_valid_q};
        end
    end

    assign read_done     = read_done_q;
    assign read_data     = read_data_q;
    assign credit_return = credit_q;

    // -------------------------------------------------------------------------
    // SRAM port
    // -------------------------------------------------------------------------
    always_comb begin
        if (sweep_active) begin
            sram_ce    = 1'b1;
            sram_we    = 1'b1;
            sram_addr  = sweep_index;
            sram_wdata = '0;
        end else if (phase_q) begin
            sram_ce    = write_valid_q;
            sram_we    = 1'b1;
            sram_addr  = write_function_q;
            sram_wdata = write_line_q;
        end else begin
            sram_ce    = rmw_go | read_go;
            sram_we    = 1'b0;
            sram_addr  = rmw_go ? entry_function_q[head_q] : read_function;
            sram_wdata = write_line_q;
        end
    end

endmodule
