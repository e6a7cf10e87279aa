// -----------------------------------------------------------------------------
// aqm_miss_request_queue.sv
// Ordered context-memory requests and write-back lines
// -----------------------------------------------------------------------------
module aqm_miss_request_queue #(
    parameter int DEPTH   = 8,
    parameter int BUFFERS = 4
) (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         test_mode,

    input  logic         push_valid,
    input  logic         push_victim_valid,
    input  logic [11:0]  push_victim_queue,
    input  logic [127:0] push_victim_line,
    input  logic [11:0]  push_fill_queue,
    output logic         room_next,

    output logic         cm_req_valid,
    input  logic         cm_req_ready,
    output logic         cm_req_write,
    output logic [11:0]  cm_req_queue,
    output logic [127:0] cm_req_data
);

    // Both sizes must be powers of two for the pointers to wrap
    localparam int POINTER_WIDTH = $clog2(DEPTH);
    localparam int BUFFER_WIDTH  = $clog2(BUFFERS);

    // =========================================================================
    // Request entries
    // =========================================================================
    logic                     entry_write [DEPTH];
    logic [11:0]              entry_queue [DEPTH];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] fill_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH:0]   count;
    logic [POINTER_WIDTH:0]   count_pushed;
    logic                     push_victim;
    logic [1:0]               push_count;

    assign push_victim  = push_valid & push_victim_valid;
    assign push_count   = {1'b0, push_valid} + {1'b0, push_victim};
    assign fill_pointer = write_pointer + POINTER_WIDTH'(push_victim);

    // write-back ahead of its fill read
    always_ff @(posedge clk) begin
        if (push_victim) begin
            entry_write[write_pointer] <= 1'b1;
            entry_queue[write_pointer] <= push_victim_queue;
        end
        if (push_valid) begin
            entry_write[fill_pointer] <= 1'b0;
            entry_queue[fill_pointer] <= push_fill_queue;
        end
    end

    // =========================================================================
    // Write-back line buffers
    // =========================================================================
    // Write-backs leave in the order they were queued. The buffers are used
    // as a FIFO and an entry needs no buffer index.
    logic [127:0]            buffer_line [BUFFERS];
    logic [BUFFER_WIDTH-1:0] buffer_write_pointer;
    logic [BUFFER_WIDTH-1:0] buffer_read_pointer;
    logic [BUFFER_WIDTH:0]   buffer_count;
    logic [BUFFER_WIDTH:0]   buffer_count_pushed;

    for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
        logic         buffer_clock;
        logic [127:0] line_q;

        aqm_clock_gate u_gate (
            .clk         (clk),
            .enable      (push_victim && buffer_write_pointer == BUFFER_WIDTH'(b)),
            .test_enable (test_mode),
            .gated_clk   (buffer_clock)
        );

        always_ff @(posedge buffer_clock)
            line_q <= push_victim_line;

        assign buffer_line[b] = line_q;
    end

    // =========================================================================
    // Port registers
    // =========================================================================
    logic head_valid;
    logic pop;
    logic pop_write;
    logic data_clock;

    // A request is loaded only into an empty port register, so cm_req_ready
    // reaches the valid flop alone. The cost is one idle cycle after every
    // transfer.
    assign head_valid = count != '0;
    assign pop        = !cm_req_valid && head_valid;
    assign pop_write  = pop && entry_write[read_pointer];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            cm_req_valid <= 1'b0;
            cm_req_write <= 1'b0;
            cm_req_queue <= '0;
        end else begin
            cm_req_valid <= cm_req_valid ? !cm_req_ready : head_valid;
            if (pop) begin
                cm_req_write <= entry_write[read_pointer];
                cm_req_queue <= entry_queue[read_pointer];
            end
        end
    end

    // The data register is loaded for write-backs only. A read leaves the
    // previous value on cm_req_data.
    aqm_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (pop_write),
        .test_enable (test_mode),
        .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock)
        cm_req_data <= buffer_line[buffer_read_pointer];

    // =========================================================================
    // Pointers and occupancy
    // =========================================================================
    assign count_pushed        = count + (POINTER_WIDTH + 1)'(push_count);
    assign buffer_count_pushed = buffer_count + (BUFFER_WIDTH + 1)'(push_victim);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_pointer        <= '0;
            read_pointer         <= '0;
            count                <= '0;
            buffer_write_pointer <= '0;
            buffer_read_pointer  <= '0;
            buffer_count         <= '0;
        end else begin
            write_pointer        <= write_pointer + POINTER_WIDTH'(push_count);
            buffer_write_pointer <= buffer_write_pointer + BUFFER_WIDTH'(push_victim);
            read_pointer         <= pop ? read_pointer + POINTER_WIDTH'(1) : read_pointer;
            count                <= pop ? count_pushed - (POINTER_WIDTH + 1)'(1) : count_pushed;
            buffer_read_pointer  <= pop_write ? buffer_read_pointer + BUFFER_WIDTH'(1) : buffer_read_pointer;
            buffer_count         <= pop_write ? buffer_count_pushed - (BUFFER_WIDTH + 1)'(1) : buffer_count_pushed;
        end
    end

    // Room for one more miss after this edge. Pops are left out, which makes
    // the result conservative.
    assign room_next = (count_pushed <= (POINTER_WIDTH + 1)'(DEPTH - 2))
                    && (buffer_count_pushed < (BUFFER_WIDTH + 1)'(BUFFERS));

endmodule
