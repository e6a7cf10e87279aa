// -----------------------------------------------------------------------------
// aqm_compressor_3to2.sv
// One-bit 3:2 compressor (full adder)
// -----------------------------------------------------------------------------
module aqm_compressor_3to2 (
  input  logic a,
  input  logic b,
  input  logic c,
  output logic sum,
  output logic carry
);

  logic first_pair;

  assign first_pair = a ^ b;
  assign sum        = first_pair ^ c;
  assign carry      = first_pair ? c : a;

endmodule
