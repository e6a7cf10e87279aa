// -----------------------------------------------------------------------------
// aqm_prefix_adder.sv
// Kogge-Stone carry-propagate adder, modulo 2^WIDTH
// -----------------------------------------------------------------------------
module aqm_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  // Bit generate and propagate
  assign half_sum          = a ^ b;
  assign generate_bits[0]  = a & b;
  assign propagate_bits[0] = half_sum;

  // Prefix levels
  for (genvar level = 0; level < LEVELS; level++) begin : prefix
    localparam int SPAN = 1 << level;

    for (genvar position = 0; position < WIDTH; position++) begin : column
      if (position >= SPAN) begin : merge
        assign generate_bits[level+1][position]  = generate_bits[level][position]
                                                 | (propagate_bits[level][position] & generate_bits[level][position-SPAN]);
        assign propagate_bits[level+1][position] = propagate_bits[level][position] & propagate_bits[level][position-SPAN];
      end else begin : keep
        assign generate_bits[level+1][position]  = generate_bits[level][position];
        assign propagate_bits[level+1][position] = propagate_bits[level][position];
      end
    end
  end

  // Sum bits
  assign sum = half_sum ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
