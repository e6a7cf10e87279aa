// deliberate test bug: valid_q lost its reset, so vrd_valid stays unknown after reset
// scripts/reset_xcheck.sh --substitute rtl/aqm_vrd_fifo.sv=tests/cases/reset_xcheck_vrd_fifo_bad.sv must report FAIL at vrd_valid
// -----------------------------------------------------------------------------
// aqm_vrd_fifo.sv
// Verdict FIFO and verdict port registers
// -----------------------------------------------------------------------------
module aqm_vrd_fifo #(
    parameter int DEPTH = 24
) (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        push_valid,
    input  logic [19:0] push_data,

    input  logic        vrd_ready,
    output logic        vrd_valid,
    output logic [19:0] vrd_data,

    output logic        credit_return
);

    // The output register is one of the DEPTH entries
    localparam int ARRAY_DEPTH   = DEPTH - 1;
    localparam int POINTER_WIDTH = $clog2(ARRAY_DEPTH);
    localparam int COUNT_WIDTH   = $clog2(ARRAY_DEPTH + 1);

    logic                     valid_q;
    logic [19:0]              data_q;
    logic                     credit_q;
    logic [19:0]              array_q [ARRAY_DEPTH];
    logic [POINTER_WIDTH-1:0] read_pointer_q;
    logic [POINTER_WIDTH-1:0] write_pointer_q;
    logic [COUNT_WIDTH-1:0]   count_q;

    logic                     transfer;
    logic                     array_empty;
    logic                     load;
    logic                     pop;
    logic                     push;

    // -------------------------------------------------------------------------
    // Output stage
    // -------------------------------------------------------------------------
    // vrd_ready reaches only the load and pointer enables here. The array read
    // and the push data are settled from registers before it arrives.
    assign transfer    = valid_q & vrd_ready;
    assign array_empty = (count_q == '0);
    assign load        = !valid_q | transfer;
    assign pop         = load & !array_empty;
    assign push        = push_valid & !(load & array_empty);

    always_ff @(posedge clk) begin
        if (load) begin
            data_q <= array_empty ? push_data : array_q[read_pointer_q];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            credit_q <= 1'b0;
        end else begin
            if (load) begin
                valid_q <= !array_empty | push_valid;
            end
            credit_q <= transfer;
        end
    end

    assign vrd_valid     = valid_q;
    assign vrd_data      = data_q;
    assign credit_return = credit_q;

    // -------------------------------------------------------------------------
    // Array
    // -------------------------------------------------------------------------
    // The slot at the write pointer is free, so it is written on every push
    // request and only the pointer waits for the bypass decision.
    always_ff @(posedge clk) begin
        if (push_valid) begin
            array_q[write_pointer_q] <= push_data;
        end
    end

    function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
        if (pointer == POINTER_WIDTH'(ARRAY_DEPTH - 1)) begin
            return '0;
        end
        return pointer + 1'b1;
    endfunction

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_pointer_q  <= '0;
            write_pointer_q <= '0;
            count_q         <= '0;
        end else begin
            if (pop) begin
                read_pointer_q <= advance(read_pointer_q);
            end
            if (push) begin
                write_pointer_q <= advance(write_pointer_q);
            end
            count_q <= count_q + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
        end
    end

endmodule
