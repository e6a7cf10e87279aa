// -----------------------------------------------------------------------------
// aqm_init.sv
// Post-reset sweep of the tag, policy and counter SRAMs
// -----------------------------------------------------------------------------
module aqm_init (
    input  logic       clk,
    input  logic       reset_n,
    output logic       sweep_active,
    output logic [7:0] sweep_index,
    output logic       core_ready
);

    logic       active_q;
    logic [7:0] index_q;
    logic       ready_q;

    // The sweep flag resets to one, so the sweep owns the SRAM ports from reset
    // on and index 0 is written in the first cycle after release.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            active_q <= 1'b1;
            index_q  <= 8'd0;
            ready_q  <= 1'b0;
        end else if (active_q) begin
            index_q <= index_q + 8'd1;
            if (index_q == 8'd255) begin
                active_q <= 1'b0;
                ready_q  <= 1'b1;
            end
        end
    end

    assign sweep_active = active_q;
    assign sweep_index  = index_q;
    assign core_ready   = ready_q;

endmodule
