// -----------------------------------------------------------------------------
// aqm_sync.sv
// Two-flop level synchronizer
// -----------------------------------------------------------------------------
module aqm_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] stage1_q;
    logic [WIDTH-1:0] stage2_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            stage1_q <= '0;
            stage2_q <= '0;
        end else begin
            stage1_q <= data_in;
            stage2_q <= stage1_q;
        end
    end

    assign data_out = stage2_q;

endmodule
