// Bin classification of the issued block, one stage behind the walker.
module slice_classify
  import faaborg_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           scan_en,

  // issued block
  input  logic                           issue,
  input  logic                           fresh,
  input  logic [3:0][EVAL_W-1:0]         block_value,
  input  logic [3:0]                     block_col,
  input  logic [3:0]                     block_row,
  input  logic [3:0][COEF_W-1:0]         minus_a,
  input  logic [3:0][COEF_W-1:0]         minus_b,
  input  logic [3:0][COEF_W:0]           minus_ab,
  input  logic [3:0][EVAL_W-1:0]         full_base,
  input  logic [3:0]                     a_positive,
  input  logic [3:0]                     b_positive,
  input  logic [4:0]                     bx_min,
  input  logic [4:0]                     bx_max,
  input  logic [4:0]                     by_min,
  input  logic [4:0]                     by_max,
  input  logic [ID_W-1:0]                prim_id,
  input  logic [1:0]                     ptype,

  // classified block
  output logic                           out_valid,
  output logic [4:0]                     out_block,     // local block index
  output logic [3:0][1:0]                out_cover,
  output logic [ID_W-1:0]                out_prim_id,
  output logic [1:0]                     out_ptype
);

  // CLASSIFY REGISTERS
  logic                   valid_q;
  logic [3:0][EVAL_W-1:0] value_q;
  logic [3:0]             col_q;
  logic [3:0]             row_q;
  logic [3:0][COEF_W-1:0] minus_a_q;
  logic [3:0][COEF_W-1:0] minus_b_q;
  logic [3:0][COEF_W:0]   minus_ab_q;
  logic [3:0][EVAL_W-1:0] full_base_q;
  logic [3:0]             a_positive_q;
  logic [3:0]             b_positive_q;
  logic [4:0]             bx_min_q;
  logic [4:0]             bx_max_q;
  logic [4:0]             by_min_q;
  logic [4:0]             by_max_q;
  logic [ID_W-1:0]        prim_id_q;
  logic [1:0]             ptype_q;
  logic                   block_clk;
  logic                   primitive_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= issue;
    end
  end

  clock_gate u_gate_block (
    .clk_in      (core_clk),
    .enable      (issue),
    .test_enable (scan_en),
    .clk_out     (block_clk)
  );

  always_ff @(posedge block_clk) begin
    value_q <= block_value;
    col_q   <= block_col;
    row_q   <= block_row;
  end

  clock_gate u_gate_primitive (
    .clk_in      (core_clk),
    .enable      (issue & fresh),
    .test_enable (scan_en),
    .clk_out     (primitive_clk)
  );

  always_ff @(posedge primitive_clk) begin
    minus_a_q    <= minus_a;
    minus_b_q    <= minus_b;
    minus_ab_q   <= minus_ab;
    full_base_q  <= full_base;
    a_positive_q <= a_positive;
    b_positive_q <= b_positive;
    bx_min_q     <= bx_min;
    bx_max_q     <= bx_max;
    by_min_q     <= by_min;
    by_max_q     <= by_max;
    prim_id_q    <= prim_id;
    ptype_q      <= ptype;
  end

  // EDGE TESTS
  // With V the block-max value (E + P at the block's max corner), bin b of the
  // block has E_max + P = V - m_x*|A|*2^14 - m_y*|B|*2^14 and
  // E_min - 1 = V + full_base - m_x*|A|*2^14 - m_y*|B|*2^14, where m_x is 1
  // unless the bin's column is the block's max column for this edge (m_y alike).
  // Both tests use the same four offsets, so each is a sign bit.
  logic [3:0][3:0] none_test;   // [edge][offset]
  logic [3:0][3:0] full_test;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic [3:0][EVAL_W-1:0] offset;
      logic [EVAL_W-1:0]      full_value;

      offset[0] = '0;
      offset[1] = {{(EVAL_W-COEF_W-14){minus_a_q[e][COEF_W-1]}}, minus_a_q[e], 14'd0};
      offset[2] = {{(EVAL_W-COEF_W-14){minus_b_q[e][COEF_W-1]}}, minus_b_q[e], 14'd0};
      offset[3] = {{(EVAL_W-COEF_W-15){minus_ab_q[e][COEF_W]}}, minus_ab_q[e], 14'd0};
      full_value = value_q[e] + full_base_q[e];

      for (int k = 0; k < 4; k++) begin
        logic [EVAL_W-1:0] none_sum;
        logic [EVAL_W-1:0] full_sum;

        none_sum = value_q[e] + offset[k];
        full_sum = full_value + offset[k];
        none_test[e][k] = none_sum[EVAL_W-1];
        full_test[e][k] = ~full_sum[EVAL_W-1];
      end
    end
  end

  // BIN COVERAGE
  logic [3:0][1:0] coverage;

  always_comb begin
    for (int bin = 0; bin < 4; bin++) begin
      logic [4:0] bin_x;
      logic [4:0] bin_y;
      logic       outside;
      logic       none;
      logic       full;

      bin_x   = {col_q, bin[0]};
      bin_y   = {row_q, bin[1]};
      outside = (bin_x < bx_min_q) | (bin_x > bx_max_q) | (bin_y < by_min_q) | (bin_y > by_max_q);
      none    = outside;
      full    = 1'b1;
      for (int e = 0; e < 4; e++) begin
        logic [1:0] offset_index;

        offset_index[0] = bin[0] ^ a_positive_q[e];
        offset_index[1] = bin[1] ^ b_positive_q[e];
        none = none | none_test[e][offset_index];
        full = full & full_test[e][offset_index];
      end

      if (none) begin
        coverage[bin] = COVER_NULL;
      end else if (full) begin
        coverage[bin] = COVER_FULL;
      end else begin
        coverage[bin] = COVER_PARTIAL;
      end
    end
  end

  // OUTPUT REGISTERS
  logic                   out_valid_q;
  logic [4:0]             out_block_q;
  logic [3:0][1:0]        out_cover_q;
  logic [ID_W-1:0]        out_prim_id_q;
  logic [1:0]             out_ptype_q;
  logic                   out_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= valid_q;
    end
  end

  clock_gate u_gate_out (
    .clk_in      (core_clk),
    .enable      (valid_q),
    .test_enable (scan_en),
    .clk_out     (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_block_q   <= {row_q[3:1], col_q[3:2]};
    out_cover_q   <= coverage;
    out_prim_id_q <= prim_id_q;
    out_ptype_q   <= ptype_q;
  end

  assign out_valid   = out_valid_q;
  assign out_block   = out_block_q;
  assign out_cover   = out_cover_q;
  assign out_prim_id = out_prim_id_q;
  assign out_ptype   = out_ptype_q;

endmodule
