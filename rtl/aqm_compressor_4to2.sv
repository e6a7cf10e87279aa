// -----------------------------------------------------------------------------
// aqm_compressor_4to2.sv
// One-bit 4:2 compressor
// -----------------------------------------------------------------------------
module aqm_compressor_4to2 (
  input  logic a,
  input  logic b,
  input  logic c,
  input  logic d,
  input  logic carry_in,
  output logic sum,
  output logic carry,
  output logic carry_out
);

  logic first_pair;
  logic all_four;

  // Mux form of the two carries, as in "RV32IM 处理器乘法电路的设计与实现" section 2.2,
  // equations (4) and (5). carry_out never depends on carry_in, so a row of these
  // cells has no ripple path.
  assign first_pair = a ^ b;
  assign all_four   = first_pair ^ c ^ d;
  assign carry_out  = first_pair ? c : a;
  assign carry      = all_four ? carry_in : d;
  assign sum        = all_four ^ carry_in;

endmodule
