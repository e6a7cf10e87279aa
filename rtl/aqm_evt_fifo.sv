// -----------------------------------------------------------------------------
// aqm_evt_fifo.sv
// Event intake, four-entry FIFO and credit pools
// -----------------------------------------------------------------------------
module aqm_evt_fifo #(
    parameter int CREDITS = 24
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        core_ready,

    input  logic        evt_valid,
    input  logic [63:0] evt_data,
    input  logic [31:0] time_ns,
    output logic        evt_ready,

    output logic        head_valid,
    output logic [63:0] head_event,
    output logic [31:0] head_now,
    input  logic        head_pop,

    input  logic        vrd_credit_return,
    input  logic [1:0]  counter_credit_return
);

    localparam int CREDIT_WIDTH = $clog2(CREDITS + 2);

    // -------------------------------------------------------------------------
    // Port registers
    // -------------------------------------------------------------------------
    logic        valid_q;
    logic        ready_q;
    logic        ready_seen_q;
    logic [63:0] data_q;
    logic [31:0] time_q;
    logic        accepted;

    always_ff @(posedge clk) begin
        data_q <= evt_data;
        time_q <= time_ns;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid_q      <= 1'b0;
            ready_seen_q <= 1'b0;
        end else begin
            valid_q      <= evt_valid;
            ready_seen_q <= ready_q;
        end
    end

    // The event in the port registers was transferred at the last edge
    assign accepted = valid_q & ready_seen_q;

    // The transfer must not complete on the edge after reset assertion, so
    // the ready port is gated by the asynchronously cleared reset.
    assign evt_ready = ready_q & reset_n;

    // -------------------------------------------------------------------------
    // FIFO storage
    // -------------------------------------------------------------------------
    logic [63:0] event_q [4];
    logic [31:0] now_q   [4];
    logic [1:0]  read_pointer_q;
    logic [1:0]  write_pointer_q;
    logic [2:0]  count_q;
    logic        pop_q;
    logic        push;
    logic [2:0]  count_next;

    // The timestamp field carries the sojourn from here on. Now is fixed at
    // acceptance, so the sojourn is too, and no later stage subtracts.
    logic [63:0] intake_event;

    assign intake_event = {data_q[63:32], time_q - data_q[31:0]};

    // Every accepted event is written, also one that is bypassed to the head,
    // so the storage write never waits for the pop decision.
    assign push = accepted;

    always_ff @(posedge clk) begin
        if (push) begin
            event_q[write_pointer_q] <= intake_event;
            now_q[write_pointer_q]   <= time_q;
        end
    end

    // A pop is registered and applied one edge late. Until then the head
    // moves to the next entry through the pop flag.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pop_q <= 1'b0;
        end else begin
            pop_q <= head_pop;
        end
    end

    assign count_next = count_q + {2'd0, push} - {2'd0, pop_q};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_pointer_q  <= 2'd0;
            write_pointer_q <= 2'd0;
            count_q         <= 3'd0;
        end else begin
            read_pointer_q  <= read_pointer_q + {1'b0, pop_q};
            write_pointer_q <= write_pointer_q + {1'b0, push};
            count_q         <= count_next;
        end
    end

    // Head selection, bypass when empty
    logic [1:0] head_pointer;
    logic       storage_empty;

    assign head_pointer  = read_pointer_q + {1'b0, pop_q};
    assign storage_empty = (count_q == {2'd0, pop_q});

    assign head_valid = !storage_empty | accepted;
    assign head_event = storage_empty ? intake_event : event_q[head_pointer];
    assign head_now   = storage_empty ? time_q : now_q[head_pointer];

    // -------------------------------------------------------------------------
    // Credit pools
    // -------------------------------------------------------------------------
    logic [CREDIT_WIDTH-1:0] verdict_used_q;
    logic [CREDIT_WIDTH-1:0] counter_used_q;
    logic [CREDIT_WIDTH-1:0] verdict_used_next;
    logic [CREDIT_WIDTH-1:0] counter_used_next;

    assign verdict_used_next = verdict_used_q
                             + CREDIT_WIDTH'(accepted)
                             - CREDIT_WIDTH'(vrd_credit_return);
    assign counter_used_next = counter_used_q
                             + CREDIT_WIDTH'(accepted)
                             - CREDIT_WIDTH'(counter_credit_return);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            verdict_used_q <= '0;
            counter_used_q <= '0;
        end else begin
            verdict_used_q <= verdict_used_next;
            counter_used_q <= counter_used_next;
        end
    end

    // -------------------------------------------------------------------------
    // Ready decision
    // -------------------------------------------------------------------------
    // Ready is decided one edge ahead. While ready_q is high an event may be
    // taken at this edge that is not counted yet, so it is assumed taken. An
    // event taken at the next edge enters storage one edge after that, and
    // pops still to come are not counted. The pop of this edge reaches
    // count_q one edge late, so it only selects between two prepared results.
    logic [CREDIT_WIDTH-1:0] verdict_claimed;
    logic [CREDIT_WIDTH-1:0] counter_claimed;
    logic [2:0]              count_claimed;
    logic                    room;
    logic                    credits_free;

    assign verdict_claimed = verdict_used_next + CREDIT_WIDTH'(ready_q);
    assign counter_claimed = counter_used_next + CREDIT_WIDTH'(ready_q);

    assign count_claimed = count_next + {2'd0, ready_q};
    assign room          = head_pop ? (count_claimed <= 3'd4) : (count_claimed <= 3'd3);
    assign credits_free  = (verdict_claimed < CREDIT_WIDTH'(CREDITS))
                         & (counter_claimed < CREDIT_WIDTH'(CREDITS));

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= core_ready & room & credits_free;
        end
    end

endmodule
