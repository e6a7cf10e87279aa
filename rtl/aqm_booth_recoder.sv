// -----------------------------------------------------------------------------
// aqm_booth_recoder.sv
// Radix-4 Booth digit recoding of an unsigned multiplier
// -----------------------------------------------------------------------------
// One digit more than half the width keeps the top digit non-negative. NEGATE
// recodes the negated multiplier: inverting a triplet negates its digit and
// leaves one and two unchanged, so only the sign of a nonzero digit flips.
module aqm_booth_recoder #(
  parameter int MULTIPLIER_WIDTH = 16,
  parameter bit NEGATE           = 1'b0,
  parameter int DIGITS           = MULTIPLIER_WIDTH / 2 + 1
) (
  input  logic [MULTIPLIER_WIDTH-1:0] multiplier,
  output logic [DIGITS-1:0]           one,
  output logic [DIGITS-1:0]           two,
  output logic [DIGITS-1:0]           negative
);

  logic [2*DIGITS:0] extended;

  assign extended = {{(2 * DIGITS - MULTIPLIER_WIDTH){1'b0}}, multiplier, 1'b0};

  // Digit rule of "RV32IM 处理器乘法电路的设计与实现" table 1
  for (genvar digit = 0; digit < DIGITS; digit++) begin : booth
    logic [2:0] triplet;

    assign triplet         = extended[2*digit +: 3];
    assign one[digit]      = triplet[1] ^ triplet[0];
    assign two[digit]      = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign negative[digit] = (triplet[2] ^ NEGATE) & (one[digit] | two[digit]);
  end

endmodule
