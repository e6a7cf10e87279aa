// -----------------------------------------------------------------------------
// aqm_ahb.sv
// AHB-Lite slave and fabric side of the register crossing
// -----------------------------------------------------------------------------
module aqm_ahb #(
    parameter int PEB_DEPTH = 16
) (
    input  logic        hclk,
    input  logic        reset_n,
    input  logic        hresetn,

    input  logic        hsel,
    input  logic [15:0] haddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]  hburst,
    input  logic [3:0]  hprot,
    input  logic        hmastlock,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hready,
    input  logic [31:0] hwdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    output logic        request_level,
    output logic        request_write,
    output logic [15:0] request_address,
    output logic [31:0] request_wdata,
    input  logic        acknowledge_level,
    input  logic [31:0] response_rdata,
    input  logic        response_error,

    input  logic        core_ready
);

    localparam logic [31:0] ID_VALUE     = 32'h4151_4D01;
    localparam int          FLUSH_CYCLES = 4;

    // -------------------------------------------------------------------------
    // Address phase capture
    // -------------------------------------------------------------------------
    // hresetn is released on hclk, so an address phase can complete at the
    // first edge after it rises, two edges before the synchronized reset
    // ends. These flops are qualified by the raw port instead of reset_n, and
    // the data phase waits until the sequencer runs.
    logic        address_phase;
    logic        pending_q;
    logic        ready_q;
    logic [15:0] address_q;
    logic        write_q;
    logic [2:0]  size_q;
    logic        consume;
    logic        ready_next;

    assign address_phase = hresetn & hsel & hready & htrans[1];

    always_ff @(posedge hclk) begin
        if (address_phase) begin
            address_q <= haddr;
            write_q   <= hwrite;
            size_q    <= hsize;
        end
    end

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            pending_q <= 1'b0;
            ready_q   <= 1'b1;
        end else begin
            pending_q <= address_phase | (pending_q & !consume);
            ready_q   <= ready_next;
        end
    end

    // -------------------------------------------------------------------------
    // Crossing synchronizers
    // -------------------------------------------------------------------------
    logic acknowledge_seen;
    logic core_ready_seen;

    aqm_sync #(
        .WIDTH (2)
    ) u_fabric_sync (
        .clk      (hclk),
        .reset_n  (reset_n),
        .data_in  ({acknowledge_level, core_ready}),
        .data_out ({acknowledge_seen, core_ready_seen})
    );

    // -------------------------------------------------------------------------
    // Decode
    // -------------------------------------------------------------------------
    logic        word_access;
    logic        id_register;
    logic        status_register;
    logic        config_register;
    logic        policy_space;
    logic        counter_space;
    logic        local_read;
    logic        core_access;
    logic        access_error;
    logic [31:0] local_rdata;

    assign word_access     = (size_q == 3'd2) & (address_q[1:0] == 2'd0);
    assign id_register     = (address_q[15:2] == 14'd0);
    assign status_register = (address_q[15:2] == 14'd1);
    assign config_register = (address_q[15:2] == 14'd2);
    assign policy_space    = (address_q[15:11] == 5'b00010);
    assign counter_space   = (address_q[15:12] == 4'b0010);

    assign local_read   = (id_register | status_register | config_register) & !write_q;
    assign core_access  = policy_space | (counter_space & !write_q);
    assign access_error = !word_access | !(local_read | core_access);

    always_comb begin
        local_rdata = ID_VALUE;
        if (status_register) begin
            local_rdata = {31'd0, core_ready_seen};
        end else if (config_register) begin
            local_rdata = {24'd0, 8'(PEB_DEPTH)};
        end
    end

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------
    typedef enum logic [1:0] {
        IDLE,
        WAIT_ACKNOWLEDGE,
        ERROR_SECOND
    } state_t;

    state_t      state_q;
    logic        hresp_q;
    logic [31:0] hrdata_q;
    logic        request_q;
    logic [2:0]  flush_q;
    logic        crossing_idle;
    logic        decide;
    logic        refuse;
    logic        raise;

    // After a fabric reset nothing is decided for FLUSH_CYCLES, which keeps the
    // request low long enough for the core to drop the one it held, and lets
    // the synchronizers fill. A new request also waits for the acknowledge of
    // the last one to fall.
    assign crossing_idle = !request_q & !acknowledge_seen;

    assign decide  = (flush_q == 3'd0) & (state_q == IDLE) & pending_q;
    assign refuse  = access_error | (core_access & !core_ready_seen);
    assign raise   = decide & !refuse & core_access & crossing_idle;
    assign consume = decide & (refuse | local_read | raise);

    always_comb begin
        ready_next = !(address_phase | pending_q);
        if (decide) begin
            ready_next = !access_error & local_read;
        end else if (state_q == WAIT_ACKNOWLEDGE) begin
            ready_next = acknowledge_seen & !response_error;
        end else if (state_q == ERROR_SECOND) begin
            ready_next = 1'b1;
        end
    end

    always_ff @(posedge hclk) begin
        if (!reset_n) begin
            state_q   <= IDLE;
            hresp_q   <= 1'b0;
            request_q <= 1'b0;
            flush_q   <= 3'(FLUSH_CYCLES);
        end else begin
            if (flush_q != 3'd0) begin
                flush_q <= flush_q - 3'd1;
            end

            case (state_q)
                IDLE: begin
                    hresp_q <= 1'b0;
                    if (decide && refuse) begin
                        hresp_q <= 1'b1;
                        state_q <= ERROR_SECOND;
                    end else if (raise) begin
                        request_q <= 1'b1;
                        state_q   <= WAIT_ACKNOWLEDGE;
                    end
                end
                WAIT_ACKNOWLEDGE: begin
                    if (acknowledge_seen) begin
                        request_q <= 1'b0;
                        if (response_error) begin
                            hresp_q <= 1'b1;
                            state_q <= ERROR_SECOND;
                        end else begin
                            state_q <= IDLE;
                        end
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Transfers met by a fabric reset
    // -------------------------------------------------------------------------
    // A master outside this reset still completes an address phase here when
    // another slave owns the data phase before it. That transfer, and one whose
    // data phase was in progress when hresetn fell, ends with the two-cycle
    // ERROR response while the reset lasts. These flops take no reset and
    // settle from the ports within three edges, so a power-up state never
    // starts an access.
    logic data_phase_q;
    logic reset_error_first_q;
    logic reset_error_second_q;
    logic reset_error_start;

    always_ff @(posedge hclk) begin
        if (hready) begin
            data_phase_q <= hsel & htrans[1];
        end else if (reset_error_second_q) begin
            data_phase_q <= 1'b0;
        end
    end

    assign reset_error_start = !hresetn
                             & ((hsel & hready & htrans[1])
                                | (data_phase_q & !hready & !reset_error_first_q & !reset_error_second_q));

    // The second flop also follows every first ERROR cycle at the ports, so
    // that a reset asserted in the second cycle does not cut the response.
    always_ff @(posedge hclk) begin
        reset_error_first_q  <= reset_error_start;
        reset_error_second_q <= reset_error_first_q | (hresp & !hreadyout);
    end

    // The asynchronously cleared reset selects the reset response, so no
    // transfer completes OKAY on the edge after reset assertion. The first
    // ERROR cycle holds hreadyout low even when the second flop was set in the
    // same cycle, which only a power-up state can do.
    assign hreadyout = reset_n ? ready_q : (reset_error_second_q & !reset_error_first_q);

    // -------------------------------------------------------------------------
    // Read data and request data
    // -------------------------------------------------------------------------
    // The request data flops have no reset, so a fabric reset never changes
    // the address or data of a request that the core may still be serving.
    always_ff @(posedge hclk) begin
        if (decide && local_read) begin
            hrdata_q <= local_rdata;
        end else if (state_q == WAIT_ACKNOWLEDGE && acknowledge_seen) begin
            hrdata_q <= response_rdata;
        end
    end

    always_ff @(posedge hclk) begin
        if (raise) begin
            request_write   <= write_q;
            request_address <= address_q;
            request_wdata   <= hwdata;
        end
    end

    assign request_level = request_q;
    assign hresp         = reset_n ? hresp_q : (reset_error_first_q | reset_error_second_q);
    assign hrdata        = hrdata_q;

endmodule
