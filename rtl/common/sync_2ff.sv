// Two-flop synchronizer for a single-bit level.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic sync_stage1_reg;
  logic sync_stage2_reg;

  always_ff @(posedge clk) begin
    sync_stage1_reg <= d;
    sync_stage2_reg <= sync_stage1_reg;
  end

  assign q = sync_stage2_reg;

endmodule
