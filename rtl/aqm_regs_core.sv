// -----------------------------------------------------------------------------
// aqm_regs_core.sv
// Core side of the register crossing
// -----------------------------------------------------------------------------
module aqm_regs_core (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        core_ready,
    input  logic        slot_odd,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        sweep_active,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic        request_level,
    input  logic        request_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] request_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] request_wdata,
    output logic        acknowledge_level,
    output logic [31:0] response_rdata,
    output logic        response_error,

    output logic        policy_ce,
    output logic        policy_we,
    output logic [7:0]  policy_addr,
    output logic [33:0] policy_wdata,
    input  logic [33:0] policy_rdata,

    output logic        counter_read_valid,
    output logic [7:0]  counter_read_function,
    output logic [1:0]  counter_read_word,
    input  logic        counter_read_done,
    input  logic [31:0] counter_read_data
);

    localparam logic [15:0] INTERVAL_MIN = 16'd128;

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        POLICY_READ,
        POLICY_DATA,
        POLICY_WRITE,
        COUNTER,
        ANSWER
    } state_t;

    // -------------------------------------------------------------------------
    // Request capture
    // -------------------------------------------------------------------------
    logic        request_seen;
    state_t      state_q;
    logic        write_q;
    logic        counter_space_q;
    logic [11:2] address_q;
    logic [31:0] wdata_q;

    aqm_sync u_request_sync (
        .clk      (clk),
        .reset_n  (reset_n),
        .data_in  (request_level),
        .data_out (request_seen)
    );

    // The fabric holds the request data while the level is high, so it has
    // been stable for two cycles when it is taken here.
    always_ff @(posedge clk) begin
        if (state_q == IDLE && request_seen) begin
            write_q         <= request_write;
            counter_space_q <= request_address[13];
            address_q       <= request_address[11:2];
            wdata_q         <= request_wdata;
        end
    end

    // -------------------------------------------------------------------------
    // Decode
    // -------------------------------------------------------------------------
    logic        time_register;
    logic [7:0]  policy_function;
    logic [33:0] policy_word_q;
    logic [15:0] interval_written;

    assign time_register   = !address_q[2];
    assign policy_function = address_q[10:3];

    assign interval_written = (wdata_q[31:16] < INTERVAL_MIN) ? INTERVAL_MIN : wdata_q[31:16];

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------
    // A request that falls before it is answered was dropped by a fabric reset.
    // It still runs to the end, but it gets no acknowledge, so a later request
    // is never paired with its response.
    logic        dropped_q;
    logic        acknowledge_q;
    logic        finish;
    logic        error_next;
    logic [31:0] rdata_next;

    always_comb begin
        finish     = 1'b0;
        error_next = 1'b0;
        rdata_next = 32'd0;
        case (state_q)
            DECODE: begin
                if (!core_ready || (counter_space_q && write_q)) begin
                    finish     = 1'b1;
                    error_next = 1'b1;
                end
            end
            POLICY_DATA: begin
                finish = !write_q;
                if (time_register) begin
                    rdata_next = policy_rdata[31:0];
                end else begin
                    rdata_next = {30'd0, policy_rdata[33:32]};
                end
            end
            POLICY_WRITE: begin
                finish = slot_odd;
            end
            COUNTER: begin
                finish     = counter_read_done;
                rdata_next = counter_read_data;
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state_q       <= IDLE;
            dropped_q     <= 1'b0;
            acknowledge_q <= 1'b0;
        end else begin
            case (state_q)
                IDLE: begin
                    dropped_q <= 1'b0;
                    if (request_seen) begin
                        state_q <= DECODE;
                    end
                end
                DECODE: begin
                    if (!finish && counter_space_q) begin
                        state_q <= COUNTER;
                    end else if (!finish) begin
                        state_q <= POLICY_READ;
                    end
                end
                POLICY_READ: begin
                    if (slot_odd) begin
                        state_q <= POLICY_DATA;
                    end
                end
                POLICY_DATA: begin
                    if (write_q) begin
                        state_q <= POLICY_WRITE;
                    end
                end
                ANSWER: begin
                    if (!request_seen) begin
                        acknowledge_q <= 1'b0;
                        state_q       <= IDLE;
                    end
                end
                default: begin
                end
            endcase

            if (state_q != IDLE && state_q != ANSWER && !request_seen) begin
                dropped_q <= 1'b1;
            end

            if (finish) begin
                if (dropped_q || !request_seen) begin
                    state_q <= IDLE;
                end else begin
                    acknowledge_q <= 1'b1;
                    state_q       <= ANSWER;
                end
            end
        end
    end

    // Response data needs no reset, it is read only behind the acknowledge
    always_ff @(posedge clk) begin
        if (finish) begin
            response_rdata <= rdata_next;
            response_error <= error_next;
        end
    end

    assign acknowledge_level = acknowledge_q;

    // -------------------------------------------------------------------------
    // Policy SRAM access
    // -------------------------------------------------------------------------
    // A write rewrites the whole 34-bit word, read back on the odd edge before
    // its own. The top takes these pins only in odd-edge cycles.
    always_ff @(posedge clk) begin
        if (state_q == POLICY_DATA) begin
            if (time_register) begin
                policy_word_q <= {policy_rdata[33:32], interval_written, wdata_q[15:0]};
            end else begin
                policy_word_q <= {wdata_q[1:0], policy_rdata[31:0]};
            end
        end
    end

    assign policy_ce    = slot_odd & ((state_q == POLICY_READ) | (state_q == POLICY_WRITE));
    assign policy_we    = (state_q == POLICY_WRITE);
    assign policy_addr  = policy_function;
    assign policy_wdata = policy_word_q;

    // -------------------------------------------------------------------------
    // Counter read
    // -------------------------------------------------------------------------
    // The read request is lowered on the edge that takes read_done, as the
    // counter engine expects.
    assign counter_read_valid    = (state_q == COUNTER);
    assign counter_read_function = address_q[11:4];
    assign counter_read_word     = address_q[3:2];

endmodule
