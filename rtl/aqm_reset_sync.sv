// -----------------------------------------------------------------------------
// aqm_reset_sync.sv
// Reset synchronizer with asynchronous assertion
// -----------------------------------------------------------------------------
module aqm_reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_n
);

    logic stage1_q;
    logic stage2_q;

    // The only asynchronous clear in the design. These two flops stay off the
    // scan chains, and test mode takes the port directly.
    always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    assign reset_n = test_mode ? reset_in_n : stage2_q;

endmodule
