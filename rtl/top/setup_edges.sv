// Final edge coefficients and sample offsets by primitive type and orientation.
module setup_edges
  import faaborg_pkg::*;
(
  input  logic [1:0]         ptype,
  input  logic               area_zero,
  input  logic               area_negative,
  input  logic [1:0]         line_edge,       // triangle edge that runs S->T, or T->S
  input  logic               line_negate,     // the triangle edge runs T->S
  input  logic               x_major,
  input  logic signed [21:0] tri_a [3],
  input  logic signed [21:0] tri_b [3],
  input  logic signed [42:0] tri_c [3],
  input  logic [28:0]        offset_low,      // M * w[7:0]
  input  logic [28:0]        offset_high,     // M * w[15:8]
  input  logic signed [21:0] low_x,
  input  logic signed [21:0] high_x,
  input  logic signed [21:0] low_y,
  input  logic signed [21:0] high_y,
  input  logic [15:0]        pattern_x,       // x_max, x_min
  output logic signed [21:0] edge_a [4],
  output logic signed [21:0] edge_b [4],
  output logic signed [43:0] edge_c [4],
  output logic signed [8:0]  edge_dx [4],
  output logic [3:0]         b_positive
);

  logic               as_line;
  logic               is_point;
  logic [1:0]         base_edge;
  logic               base_negate;
  logic [28:0]        offset_low_line;
  logic [28:0]        offset_high_line;
  logic signed [43:0] signed_c [3];
  logic               negate [3];
  logic signed [21:0] source_a [3];
  logic signed [21:0] source_b [3];
  logic signed [42:0] source_c [3];
  logic signed [21:0] general_a [3];
  logic signed [21:0] general_b [3];
  logic signed [43:0] general_c [3];
  logic signed [21:0] axis_low;
  logic signed [21:0] axis_high;
  logic signed [21:0] major_a;
  logic signed [21:0] major_b;

  // MODE
  // A zero-area triangle becomes a line of half-width 0; a real line runs v0->v1, which is triangle edge 2.
  assign as_line     = (ptype == PTYPE_LINE) || ((ptype == PTYPE_TRIANGLE) && area_zero);
  assign is_point    = (ptype == PTYPE_POINT);
  assign base_edge   = (ptype == PTYPE_LINE) ? 2'd2 : line_edge;
  assign base_negate = (ptype == PTYPE_LINE) ? 1'b0 : line_negate;
  // The partial products are gated first, so that they and C form one sum.
  assign offset_low_line  = as_line ? offset_low : 29'd0;
  assign offset_high_line = as_line ? offset_high : 29'd0;

  // GENERAL EDGES
  always_comb begin
    for (int e = 0; e < 3; e++) begin
      if (as_line && (base_edge == 2'd0)) begin
        source_a[e] = tri_a[0];
        source_b[e] = tri_b[0];
        source_c[e] = tri_c[0];
      end else if (as_line && (base_edge == 2'd1)) begin
        source_a[e] = tri_a[1];
        source_b[e] = tri_b[1];
        source_c[e] = tri_c[1];
      end else if (as_line) begin
        source_a[e] = tri_a[2];
        source_b[e] = tri_b[2];
        source_c[e] = tri_c[2];
      end else begin
        source_a[e] = tri_a[e];
        source_b[e] = tri_b[e];
        source_c[e] = tri_c[e];
      end
      negate[e]    = as_line ? (base_negate ^ (e == 1)) : area_negative;
      general_a[e] = negate[e] ? -source_a[e] : source_a[e];
      general_b[e] = negate[e] ? -source_b[e] : source_b[e];
      signed_c[e]  = negate[e] ? -44'(source_c[e]) : 44'(source_c[e]);
      general_c[e] = (44'(offset_high_line) <<< 8) + 44'(offset_low_line) + signed_c[e];
    end
  end

  // AXIS EDGES
  assign axis_low  = x_major ? low_x : low_y;
  assign axis_high = x_major ? high_x : high_y;
  assign major_a   = x_major ? 22'sd1 : 22'sd0;
  assign major_b   = x_major ? 22'sd0 : 22'sd1;

  // SLOTS
  always_comb begin
    if (is_point) begin
      edge_a[0] = 22'sd1;
      edge_b[0] = 22'sd0;
      edge_c[0] = -44'(low_x);
      edge_a[1] = -22'sd1;
      edge_b[1] = 22'sd0;
      edge_c[1] = 44'(high_x);
      edge_a[2] = 22'sd0;
      edge_b[2] = 22'sd1;
      edge_c[2] = -44'(low_y);
      edge_a[3] = 22'sd0;
      edge_b[3] = -22'sd1;
      edge_c[3] = 44'(high_y);
    end else if (as_line) begin
      edge_a[0] = general_a[0];
      edge_b[0] = general_b[0];
      edge_c[0] = general_c[0];
      edge_a[1] = general_a[1];
      edge_b[1] = general_b[1];
      edge_c[1] = general_c[1];
      edge_a[2] = major_a;
      edge_b[2] = major_b;
      edge_c[2] = -44'(axis_low);
      edge_a[3] = -major_a;
      edge_b[3] = -major_b;
      edge_c[3] = 44'(axis_high);
    end else begin
      edge_a[0] = general_a[0];
      edge_b[0] = general_b[0];
      edge_c[0] = general_c[0];
      edge_a[1] = general_a[1];
      edge_b[1] = general_b[1];
      edge_c[1] = general_c[1];
      edge_a[2] = general_a[2];
      edge_b[2] = general_b[2];
      edge_c[2] = general_c[2];
      edge_a[3] = 22'sd0;
      edge_b[3] = 22'sd0;
      edge_c[3] = 44'sd1;
    end
  end

  // SAMPLE OFFSETS
  // x_max - 256 is x_max with a set sign bit in 9 bits; likewise y_max, which
  // is chosen by the sign of B a stage later.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      edge_dx[e]    = (edge_a[e] > 22'sd0) ? {1'b1, pattern_x[15:8]} : {1'b0, pattern_x[7:0]};
      b_positive[e] = edge_b[e] > 22'sd0;
    end
  end

endmodule
