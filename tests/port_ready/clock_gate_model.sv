// The clock gate as a wire, for the proof only: the gated clock drives the
// link word registers, which the proof does not compare.
module clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);
  assign clk_out = clk_in;
endmodule
