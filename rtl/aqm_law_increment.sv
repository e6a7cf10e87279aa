// -----------------------------------------------------------------------------
// aqm_law_increment.sv
// Newton step and drop interval increment pipeline
// -----------------------------------------------------------------------------
module aqm_law_increment (
  input  logic        clk,
  input  logic        newton_enable,
  input  logic [15:0] rec_in,
  input  logic [15:0] count,
  input  logic [15:0] interval,
  input  logic [31:0] now,
  output logic [15:0] rec_e3,
  output logic [15:0] rec_e4,
  output logic [31:0] drop_next_e4
);

  localparam logic [48:0] THREE_SCALED = 49'h3_0000_0000;

  // Each multiplier after the first takes Booth digits registered one stage
  // early, which keeps the recoding out of the stages that end in a wide add.

  // ---------------------------------------------------------------------------
  // E1: square of rec, count digits
  // ---------------------------------------------------------------------------
  logic [8:0]  rec_one;
  logic [8:0]  rec_two;
  logic [8:0]  rec_negative;
  logic [8:0]  count_one;
  logic [8:0]  count_two;
  logic [8:0]  count_negative;
  logic [31:0] square;

  logic [31:0] square_e1;
  logic [8:0]  count_one_e1;
  logic [8:0]  count_two_e1;
  logic [8:0]  count_negative_e1;
  logic [15:0] rec_e1;
  logic [15:0] interval_e1;
  logic [31:0] now_e1;
  logic        newton_e1;

  aqm_booth_recoder #(
    .MULTIPLIER_WIDTH (16)
  ) u_rec_digits (
    .multiplier (rec_in),
    .one        (rec_one),
    .two        (rec_two),
    .negative   (rec_negative)
  );

  aqm_booth_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (16),
    .PRODUCT_WIDTH      (32)
  ) u_square (
    .multiplicand (rec_in),
    .one          (rec_one),
    .two          (rec_two),
    .negative     (rec_negative),
    .addend       (32'd0),
    .product      (square)
  );

  // Negated digits turn the next product into a subtraction
  aqm_booth_recoder #(
    .MULTIPLIER_WIDTH (16),
    .NEGATE           (1'b1)
  ) u_count_digits (
    .multiplier (count),
    .one        (count_one),
    .two        (count_two),
    .negative   (count_negative)
  );

  always_ff @(posedge clk) begin
    square_e1         <= square;
    count_one_e1      <= count_one;
    count_two_e1      <= count_two;
    count_negative_e1 <= count_negative;
    rec_e1            <= rec_in;
    interval_e1       <= interval;
    now_e1            <= now;
    newton_e1         <= newton_enable;
  end

  // ---------------------------------------------------------------------------
  // E2: 3 * 2^32 - count * square, rec digits
  // ---------------------------------------------------------------------------
  // 49 bits hold the signed difference. A negative difference is carried as a
  // flag and resolved at the clamp, so the wide sign never gates 32 flops here.
  logic [8:0]  estimate_one;
  logic [8:0]  estimate_two;
  logic [8:0]  estimate_negative;
  logic [48:0] difference;

  logic [31:0] factor_e2;
  logic        saturated_e2;
  logic [8:0]  estimate_one_e2;
  logic [8:0]  estimate_two_e2;
  logic [8:0]  estimate_negative_e2;
  logic [15:0] rec_e2;
  logic [15:0] interval_e2;
  logic [31:0] now_e2;
  logic        newton_e2;

  aqm_booth_multiplier #(
    .MULTIPLICAND_WIDTH (32),
    .MULTIPLIER_WIDTH   (16),
    .PRODUCT_WIDTH      (49)
  ) u_difference (
    .multiplicand (square_e1),
    .one          (count_one_e1),
    .two          (count_two_e1),
    .negative     (count_negative_e1),
    .addend       (THREE_SCALED),
    .product      (difference)
  );

  aqm_booth_recoder #(
    .MULTIPLIER_WIDTH (16)
  ) u_factor_digits (
    .multiplier (rec_e1),
    .one        (estimate_one),
    .two        (estimate_two),
    .negative   (estimate_negative)
  );

  always_ff @(posedge clk) begin
    factor_e2       <= difference[33:2];
    saturated_e2    <= difference[48];
    estimate_one_e2      <= estimate_one;
    estimate_two_e2      <= estimate_two;
    estimate_negative_e2 <= estimate_negative;
    rec_e2          <= rec_e1;
    interval_e2     <= interval_e1;
    now_e2          <= now_e1;
    newton_e2       <= newton_e1;
  end

  // ---------------------------------------------------------------------------
  // E3: new rec clamped to [256, 65535], interval digits
  // ---------------------------------------------------------------------------
  logic [47:0] estimate;
  logic [15:0] clamped;
  logic [8:0]  interval_one;
  logic [8:0]  interval_two;
  logic [8:0]  interval_negative;

  logic [8:0]  interval_one_e3;
  logic [8:0]  interval_two_e3;
  logic [8:0]  interval_negative_e3;
  logic [20:0] now_low_e3;
  logic [10:0] now_high_e3;
  logic [10:0] now_high_next_e3;

  aqm_booth_multiplier #(
    .MULTIPLICAND_WIDTH (32),
    .MULTIPLIER_WIDTH   (16),
    .PRODUCT_WIDTH      (48)
  ) u_estimate (
    .multiplicand (factor_e2),
    .one          (estimate_one_e2),
    .two          (estimate_two_e2),
    .negative     (estimate_negative_e2),
    .addend       (48'd0),
    .product      (estimate)
  );

  always_comb begin
    if (saturated_e2)
      clamped = 16'd256;
    else if (estimate[47])
      clamped = 16'hFFFF;
    else if (estimate[46:39] == 8'd0)
      clamped = 16'd256;
    else
      clamped = estimate[46:31];
  end

  aqm_booth_recoder #(
    .MULTIPLIER_WIDTH (16)
  ) u_interval_digits (
    .multiplier (interval_e2),
    .one        (interval_one),
    .two        (interval_two),
    .negative   (interval_negative)
  );

  always_ff @(posedge clk) begin
    rec_e3               <= newton_e2 ? clamped : rec_e2;
    interval_one_e3      <= interval_one;
    interval_two_e3      <= interval_two;
    interval_negative_e3 <= interval_negative;
    now_low_e3           <= now_e2[20:0];
    now_high_e3          <= now_e2[31:21];
    now_high_next_e3     <= now_e2[31:21] + 11'd1;
  end

  // ---------------------------------------------------------------------------
  // E4: drop_next = now + (interval * rec) >> 11
  // ---------------------------------------------------------------------------
  // The low 21 bits of now enter the tree shifted up by 11 bits, which leaves
  // the truncated increment plus now in bits 31:11. The increment is below
  // 2^21, so bit 32 only selects the high bits of now or their successor
  // computed a stage earlier.
  logic [32:0] scaled;

  aqm_booth_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (16),
    .PRODUCT_WIDTH      (33)
  ) u_increment (
    .multiplicand (rec_e3),
    .one          (interval_one_e3),
    .two          (interval_two_e3),
    .negative     (interval_negative_e3),
    .addend       ({1'b0, now_low_e3, 11'd0}),
    .product      (scaled)
  );

  always_ff @(posedge clk) begin
    rec_e4       <= rec_e3;
    drop_next_e4 <= {scaled[32] ? now_high_next_e3 : now_high_e3, scaled[31:11]};
  end

endmodule
