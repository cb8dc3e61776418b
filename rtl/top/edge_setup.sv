// Edge setup pipeline, one primitive every two cycles from the FIFO to the packet register.
module edge_setup
  import faaborg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              fifo_valid,
  input  logic [LINK_W-1:0] fifo_word,
  output logic              fifo_ready,
  input  logic              fifo_empty,
  input  logic              link_idle,

  input  logic [15:0][31:0] pattern,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       scissor,          // bits 31:29, 23:21, 15:13 and 7:5 are unused
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic              flush_req,
  output logic              flush_sent,

  output logic              packet_valid,
  output packet_t           packet,
  input  logic              packet_pop,

  output logic              prim_dropped,
  output logic              prim_error
);

  // PIPELINE CONTROL
  // Stages 1 to 6 move together, and a primitive enters stage 1 only when it
  // is empty. Stages 1 and 2, and stages 5 and 6, are therefore never full at
  // once, which lets each of them share its multipliers.
  logic [7:1] stage_valid;
  logic       advance;
  logic       load_packet;
  logic       inject;
  logic       take;
  logic       marker_armed;
  logic       drop;
  logic       drop_error;
  logic [7:1] stage_clk;
  logic [7:1] stage_enable;

  assign load_packet = stage_valid[6] && (!stage_valid[7] || packet_pop);
  assign advance     = !stage_valid[6] || load_packet;
  assign inject      = flush_req && !marker_armed && link_idle && fifo_empty;
  assign fifo_ready  = advance && !stage_valid[1];
  assign take        = fifo_ready && (fifo_valid || inject);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      marker_armed <= 1'b0;
      prim_dropped <= 1'b0;
      prim_error   <= 1'b0;
      flush_sent   <= 1'b0;
    end else begin
      if (advance) begin
        stage_valid[1] <= take;
        stage_valid[2] <= stage_valid[1];
        stage_valid[3] <= stage_valid[2];
        stage_valid[4] <= stage_valid[3];
        stage_valid[5] <= stage_valid[4] && !drop;
        stage_valid[6] <= stage_valid[5];
      end
      if (load_packet) begin
        stage_valid[7] <= 1'b1;
      end else if (packet_pop) begin
        stage_valid[7] <= 1'b0;
      end
      if (!flush_req) begin
        marker_armed <= 1'b0;
      end else if (take && !fifo_valid) begin
        marker_armed <= 1'b1;
      end
      prim_dropped <= advance && drop;
      prim_error   <= advance && drop_error;
      flush_sent   <= packet_pop && packet.flush;
    end
  end

  assign packet_valid = stage_valid[7];

  // STAGE CLOCK GATES
  assign stage_enable[1] = take;
  assign stage_enable[2] = advance && stage_valid[1];
  assign stage_enable[3] = advance && stage_valid[2];
  assign stage_enable[4] = advance && stage_valid[3];
  assign stage_enable[5] = advance && stage_valid[4];
  assign stage_enable[6] = advance && stage_valid[5];
  assign stage_enable[7] = load_packet;

  for (genvar s = 1; s <= 7; s++) begin : g_stage_gate
    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .clk_out     (stage_clk[s])
    );
  end

  // STAGE 1: CAPTURE
  link_word_t         fifo_fields;
  logic signed [20:0] s1_x [3];
  logic signed [20:0] s1_y [3];
  logic [1:0]         s1_ptype;
  logic [ID_W-1:0]    s1_id;
  logic [3:0]         s1_select;
  logic               s1_flush;
  logic               vertex_clk;

  assign fifo_fields = fifo_word;

  // CROSS PRODUCTS
  // Three multipliers, wired straight to the vertex registers, form x_i*y_j
  // of edge (i,j) while the primitive is in stage 1. On entry to stage 2 the
  // x registers rotate down and the y registers up, which stage 1 no longer
  // reads, so the same multipliers then form x_j*y_i.
  logic signed [41:0] cross_product [3];

  clock_gate u_vertex_gate (
    .clk_in      (clk),
    .enable      (take || stage_enable[2]),
    .test_enable (scan_en),
    .clk_out     (vertex_clk)
  );

  always_ff @(posedge vertex_clk) begin
    if (stage_valid[1]) begin
      s1_x[0] <= s1_x[1];
      s1_x[1] <= s1_x[2];
      s1_x[2] <= s1_x[0];
      s1_y[0] <= s1_y[2];
      s1_y[1] <= s1_y[0];
      s1_y[2] <= s1_y[1];
    end else begin
      s1_x[0] <= fifo_fields.v0x;
      s1_y[0] <= fifo_fields.v0y;
      s1_x[1] <= fifo_fields.v1x;
      s1_y[1] <= fifo_fields.v1y;
      s1_x[2] <= fifo_fields.v2x;
      s1_y[2] <= fifo_fields.v2y;
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      cross_product[k] = s1_x[(k + 1) % 3] * s1_y[(k + 2) % 3];
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    s1_ptype  <= fifo_fields.ptype;
    s1_id     <= fifo_fields.prim_id;
    s1_select <= fifo_fields.pattern;
    s1_flush  <= !fifo_valid;
  end

  // STAGE 1 -> 2: DIFFERENCES, EXTENT, FIRST PRODUCTS
  logic signed [21:0] s1_a [3];
  logic signed [21:0] s1_b [3];
  logic signed [21:0] s1_low_x;
  logic signed [21:0] s1_low_wide_x;
  logic signed [21:0] s1_high_wide_x;
  logic signed [21:0] s1_low_wide_y;
  logic signed [21:0] s1_high_wide_y;
  logic signed [7:0]  s1_wide_bins [4];    // bins of the 2w extents: low x, high x, low y, high y
  logic signed [21:0] s1_high_x;
  logic signed [21:0] s1_low_y;
  logic signed [21:0] s1_high_y;
  logic [1:0]         s1_first_x;
  logic [1:0]         s1_last_x;
  logic [1:0]         s1_first_y;
  logic [1:0]         s1_last_y;
  logic [15:0]        s1_width;
  logic               s1_size_error;
  logic signed [20:0] s1_size;

  // Edge k runs from vertex k+1 to vertex k+2
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      s1_a[k] = 22'(s1_y[(k + 1) % 3]) - 22'(s1_y[(k + 2) % 3]);
      s1_b[k] = 22'(s1_x[(k + 2) % 3]) - 22'(s1_x[(k + 1) % 3]);
    end
  end

  // Half-width of a line (v2x) or half-size of a point (v1x)
  assign s1_size       = (s1_ptype == PTYPE_LINE) ? s1_x[2] : s1_x[1];
  assign s1_size_error = ((s1_ptype == PTYPE_LINE) || (s1_ptype == PTYPE_POINT)) && (s1_size[20:16] != 5'd0);
  assign s1_width      = (s1_ptype == PTYPE_LINE) ? s1_x[2][15:0] : 16'd0;

  setup_extent u_extent_x (
    .ptype  (s1_ptype),
    .coord  (s1_x),
    .size   (s1_size),
    .low    (s1_low_x),
    .high   (s1_high_x),
    .low_wide  (s1_low_wide_x),
    .high_wide (s1_high_wide_x),
    .first  (s1_first_x),
    .last   (s1_last_x)
  );

  setup_extent u_extent_y (
    .ptype  (s1_ptype),
    .coord  (s1_y),
    .size   (s1_size),
    .low    (s1_low_y),
    .high   (s1_high_y),
    .low_wide  (s1_low_wide_y),
    .high_wide (s1_high_wide_y),
    .first  (s1_first_y),
    .last   (s1_last_y)
  );

  // Only the bins of the 2w extents are kept
  assign s1_wide_bins[0] = 8'(s1_low_wide_x >>> 14);
  assign s1_wide_bins[1] = 8'(s1_high_wide_x >>> 14);
  assign s1_wide_bins[2] = 8'(s1_low_wide_y >>> 14);
  assign s1_wide_bins[3] = 8'(s1_high_wide_y >>> 14);

  // STAGE 2
  logic signed [41:0] s2_forward [3];
  logic signed [21:0] s2_a [3];
  logic signed [21:0] s2_b [3];
  logic signed [21:0] s2_low_x;
  logic signed [7:0]  s2_wide_bins [4];
  logic signed [7:0]  s2_box_low_x;
  logic signed [7:0]  s2_box_high_x;
  logic signed [7:0]  s2_box_low_y;
  logic signed [7:0]  s2_box_high_y;
  logic signed [21:0] s2_high_x;
  logic signed [21:0] s2_low_y;
  logic signed [21:0] s2_high_y;
  logic [1:0]         s2_first_x;
  logic [1:0]         s2_last_x;
  logic [1:0]         s2_first_y;
  logic [1:0]         s2_last_y;
  logic [15:0]        s2_width;
  logic               s2_size_error;
  logic [1:0]         s2_ptype;
  logic [ID_W-1:0]    s2_id;
  logic [3:0]         s2_select;
  logic               s2_flush;

  always_ff @(posedge stage_clk[2]) begin
    s2_forward    <= cross_product;
    s2_a          <= s1_a;
    s2_b          <= s1_b;
    s2_low_x      <= s1_low_x;
    s2_high_x     <= s1_high_x;
    s2_low_y      <= s1_low_y;
    s2_high_y     <= s1_high_y;
    s2_wide_bins  <= s1_wide_bins;
    s2_first_x    <= s1_first_x;
    s2_last_x     <= s1_last_x;
    s2_first_y    <= s1_first_y;
    s2_last_y     <= s1_last_y;
    s2_width      <= s1_width;
    s2_size_error <= s1_size_error;
    s2_ptype      <= s1_ptype;
    s2_id         <= s1_id;
    s2_select     <= s1_select;
    s2_flush      <= s1_flush;
  end

  // STAGE 2 -> 3: BOX, MAJOR AXIS, LINE ENDPOINTS
  // The scissor is sampled here, once per primitive.
  logic [4:0]         s2_bx_min;
  logic [4:0]         s2_bx_max;
  logic [4:0]         s2_by_min;
  logic [4:0]         s2_by_max;
  logic               s2_empty;
  logic               s2_x_major;
  logic [1:0]         s2_first;
  logic [1:0]         s2_last;
  logic [1:0]         s2_line_edge;
  logic               s2_line_negate;
  logic [20:0]        s2_magnitude_a;
  logic [20:0]        s2_magnitude_b;
  logic [20:0]        s2_magnitude;

  // The minor axis of a line takes its 2w extent
  assign s2_box_low_x  = s2_x_major ? 8'(s2_low_x >>> 14) : s2_wide_bins[0];
  assign s2_box_high_x = s2_x_major ? 8'(s2_high_x >>> 14) : s2_wide_bins[1];
  assign s2_box_low_y  = s2_x_major ? s2_wide_bins[2] : 8'(s2_low_y >>> 14);
  assign s2_box_high_y = s2_x_major ? s2_wide_bins[3] : 8'(s2_high_y >>> 14);

  setup_box u_box (
    .bin_low_x  (s2_box_low_x),
    .bin_high_x (s2_box_high_x),
    .bin_low_y  (s2_box_low_y),
    .bin_high_y (s2_box_high_y),
    .scissor_low_x  (scissor[4:0]),
    .scissor_low_y  (scissor[12:8]),
    .scissor_high_x (scissor[20:16]),
    .scissor_high_y (scissor[28:24]),
    .bx_min  (s2_bx_min),
    .bx_max  (s2_bx_max),
    .by_min  (s2_by_min),
    .by_max  (s2_by_max),
    .empty   (s2_empty)
  );

  // The extent of a line is that of its endpoints widened by w on both axes, so the
  // same comparison gives the major axis of a line and of a triangle.
  assign s2_x_major = (23'(s2_high_x) - 23'(s2_low_x)) >= (23'(s2_high_y) - 23'(s2_low_y));

  // S and T of a zero-area triangle, as the triangle edge that joins them
  always_comb begin
    s2_first = s2_x_major ? s2_first_x : s2_first_y;
    s2_last  = s2_x_major ? s2_last_x : s2_last_y;
    if (s2_first == s2_last) begin
      s2_last = 2'd1;
    end
    case ({s2_first, s2_last})
      {2'd1, 2'd2}: {s2_line_edge, s2_line_negate} = {2'd0, 1'b0};
      {2'd2, 2'd1}: {s2_line_edge, s2_line_negate} = {2'd0, 1'b1};
      {2'd2, 2'd0}: {s2_line_edge, s2_line_negate} = {2'd1, 1'b0};
      {2'd0, 2'd2}: {s2_line_edge, s2_line_negate} = {2'd1, 1'b1};
      {2'd1, 2'd0}: {s2_line_edge, s2_line_negate} = {2'd2, 1'b1};
      default:      {s2_line_edge, s2_line_negate} = {2'd2, 1'b0};
    endcase
  end

  // M of a line (v0->v1 is triangle edge 2)
  assign s2_magnitude_a = 21'(s2_a[2][21] ? -s2_a[2] : s2_a[2]);
  assign s2_magnitude_b = 21'(s2_b[2][21] ? -s2_b[2] : s2_b[2]);
  assign s2_magnitude   = s2_x_major ? s2_magnitude_b : s2_magnitude_a;

  // STAGE 3
  logic signed [41:0] s3_forward [3];
  logic signed [41:0] s3_backward [3];
  logic signed [43:0] s3_forward_sum;
  logic signed [21:0] s3_a [3];
  logic signed [21:0] s3_b [3];
  logic signed [21:0] s3_low_x;
  logic signed [21:0] s3_high_x;
  logic signed [21:0] s3_low_y;
  logic signed [21:0] s3_high_y;
  logic               s3_x_major;
  logic [1:0]         s3_line_edge;
  logic               s3_line_negate;
  logic [20:0]        s3_magnitude;
  logic [15:0]        s3_width;
  logic [19:0]        s3_box;
  logic               s3_empty;
  logic               s3_size_error;
  logic [1:0]         s3_ptype;
  logic [ID_W-1:0]    s3_id;
  logic [3:0]         s3_select;
  logic               s3_flush;

  always_ff @(posedge stage_clk[3]) begin
    s3_forward     <= s2_forward;
    s3_forward_sum <= 44'(s2_forward[0]) + 44'(s2_forward[1]) + 44'(s2_forward[2]);
    s3_backward    <= cross_product;
    s3_a           <= s2_a;
    s3_b           <= s2_b;
    s3_low_x       <= s2_low_x;
    s3_high_x      <= s2_high_x;
    s3_low_y       <= s2_low_y;
    s3_high_y      <= s2_high_y;
    s3_x_major     <= s2_x_major;
    s3_line_edge   <= s2_line_edge;
    s3_line_negate <= s2_line_negate;
    s3_magnitude   <= s2_magnitude;
    s3_width       <= s2_width;
    s3_box         <= {s2_by_max, s2_by_min, s2_bx_max, s2_bx_min};
    s3_empty       <= s2_empty;
    s3_size_error  <= s2_size_error;
    s3_ptype       <= s2_ptype;
    s3_id          <= s2_id;
    s3_select      <= s2_select;
    s3_flush       <= s2_flush;
  end

  // STAGE 3 -> 4: C, TWICE THE AREA, LINE OFFSET
  // The line offset M*w is formed as two partial products, by the low and the
  // high byte of w, which stage 4 holds apart; the edges add them into C.
  logic signed [42:0] s3_c [3];
  logic signed [44:0] s3_area;
  logic [28:0]        s3_offset_low;
  logic [28:0]        s3_offset_high;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      s3_c[k] = 43'(s3_forward[k]) - 43'(s3_backward[k]);
    end
  end

  // The forward products are summed on entry to stage 3, so twice the area
  // here is a sum of four terms.
  assign s3_area = 45'(s3_forward_sum) - 45'(s3_backward[0]) - 45'(s3_backward[1]) - 45'(s3_backward[2]);

  assign s3_offset_low  = s3_magnitude * s3_width[7:0];
  assign s3_offset_high = s3_magnitude * s3_width[15:8];

  // STAGE 4
  // The pattern is sampled on entry, once per primitive.
  logic signed [42:0] s4_c [3];
  logic               s4_area_negative;
  logic               s4_area_zero;
  logic [28:0]        s4_offset_low;
  logic [28:0]        s4_offset_high;
  logic signed [21:0] s4_a [3];
  logic signed [21:0] s4_b [3];
  logic signed [21:0] s4_low_x;
  logic signed [21:0] s4_high_x;
  logic signed [21:0] s4_low_y;
  logic signed [21:0] s4_high_y;
  logic               s4_x_major;
  logic [1:0]         s4_line_edge;
  logic               s4_line_negate;
  logic [19:0]        s4_box;
  logic               s4_empty;
  logic               s4_size_error;
  logic [1:0]         s4_ptype;
  logic [ID_W-1:0]    s4_id;
  logic [31:0]        s4_pattern;
  logic               s4_flush;

  always_ff @(posedge stage_clk[4]) begin
    s4_c             <= s3_c;
    s4_area_negative <= s3_area[44];
    s4_area_zero     <= (s3_area == 45'sd0);
    s4_offset_low    <= s3_offset_low;
    s4_offset_high   <= s3_offset_high;
    s4_a             <= s3_a;
    s4_b             <= s3_b;
    s4_low_x         <= s3_low_x;
    s4_high_x        <= s3_high_x;
    s4_low_y         <= s3_low_y;
    s4_high_y        <= s3_high_y;
    s4_x_major       <= s3_x_major;
    s4_line_edge     <= s3_line_edge;
    s4_line_negate   <= s3_line_negate;
    s4_box           <= s3_box;
    s4_empty         <= s3_empty;
    s4_size_error    <= s3_size_error;
    s4_ptype         <= s3_ptype;
    s4_id            <= s3_id;
    s4_pattern       <= pattern[s3_select];
    s4_flush         <= s3_flush;
  end

  // STAGE 4 -> 5: EDGES AND DROPS
  logic signed [21:0] s4_edge_a [4];
  logic signed [21:0] s4_edge_b [4];
  logic signed [43:0] s4_edge_c [4];
  logic signed [8:0]  s4_edge_dx [4];
  logic [3:0]         s4_b_positive;

  setup_edges u_edges (
    .ptype         (s4_ptype),
    .area_zero     (s4_area_zero),
    .area_negative (s4_area_negative),
    .line_edge     (s4_line_edge),
    .line_negate   (s4_line_negate),
    .x_major       (s4_x_major),
    .tri_a         (s4_a),
    .tri_b         (s4_b),
    .tri_c         (s4_c),
    .offset_low    (s4_offset_low),
    .offset_high   (s4_offset_high),
    .low_x         (s4_low_x),
    .high_x        (s4_high_x),
    .low_y         (s4_low_y),
    .high_y        (s4_high_y),
    .pattern_x     (s4_pattern[15:0]),
    .edge_a        (s4_edge_a),
    .edge_b        (s4_edge_b),
    .edge_c        (s4_edge_c),
    .edge_dx       (s4_edge_dx),
    .b_positive    (s4_b_positive)
  );

  // Reserved types, size errors and empty boxes leave the pipeline here
  assign drop_error = stage_valid[4] && !s4_flush && s4_size_error;
  assign drop       = stage_valid[4] && !s4_flush && (s4_size_error || s4_empty || (s4_ptype == PTYPE_RESERVED));

  // STAGE 5
  logic signed [21:0] s5_a [4];
  logic signed [21:0] s5_b [4];
  logic signed [43:0] s5_c [4];
  logic [3:0]         s5_b_positive;
  logic [15:0]        s5_y_range;      // pattern y_max, y_min
  logic [19:0]        s5_box;
  logic [1:0]         s5_ptype;
  logic [ID_W-1:0]    s5_id;
  logic               s5_flush;

  always_ff @(posedge stage_clk[5]) begin
    s5_a          <= s4_edge_a;
    s5_b          <= s4_edge_b;
    s5_c          <= s4_edge_c;
    s5_b_positive <= s4_b_positive;
    s5_y_range    <= s4_pattern[31:16];
    s5_box        <= s4_box;
    s5_ptype      <= s4_ptype;
    s5_id         <= s4_id;
    s5_flush      <= s4_flush;
  end

  // PUSH-OUT AND CORNER PRODUCTS
  // Per edge one multiplier pair forms A*dx and A*kx0 while the primitive is
  // in stage 5, and B*dy and B*ky0 while it is in stage 6, from operand
  // registers loaded on entry to each stage. A*kx0 is added into C on entry
  // to stage 6.
  logic signed [21:0] coef [4];
  logic signed [8:0]  sample [4];
  logic [3:0]         block;           // kx0, then ky0
  logic signed [30:0] push_product [4];
  logic signed [26:0] corner_product [4];
  logic               operand_clk;

  clock_gate u_operand_gate (
    .clk_in      (clk),
    .enable      (stage_enable[5] || stage_enable[6]),
    .test_enable (scan_en),
    .clk_out     (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (stage_valid[5]) begin
      coef   <= s5_b;
      block  <= s5_box[14:11];
      for (int e = 0; e < 4; e++) begin
        sample[e] <= s5_b_positive[e] ? {1'b1, s5_y_range[15:8]} : {1'b0, s5_y_range[7:0]};
      end
    end else begin
      coef   <= s4_edge_a;
      sample <= s4_edge_dx;
      block  <= s4_box[4:1];
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      push_product[e]   = coef[e] * sample[e];
      corner_product[e] = coef[e] * $signed({1'b0, block});
    end
  end

  // STAGE 6
  logic signed [21:0] s6_a [4];
  logic signed [21:0] s6_b [4];
  logic signed [43:0] s6_c [4];
  logic signed [30:0] s6_push [4];
  logic [19:0]        s6_box;
  logic [1:0]         s6_ptype;
  logic [ID_W-1:0]    s6_id;
  logic               s6_flush;

  always_ff @(posedge stage_clk[6]) begin
    s6_a      <= s5_a;
    s6_b      <= s5_b;
    for (int e = 0; e < 4; e++) begin
      s6_c[e] <= s5_c[e] + (44'(corner_product[e]) <<< 15);
    end
    s6_push   <= push_product;
    s6_box    <= s5_box;
    s6_ptype  <= s5_ptype;
    s6_id     <= s5_id;
    s6_flush  <= s5_flush;
  end

  // STAGE 6 -> 7: PACKET
  packet_t            next_packet;

  always_comb begin
    next_packet = '0;
    if (s6_flush) begin
      next_packet.flush = 1'b1;
    end else begin
      next_packet.ptype   = s6_ptype;
      next_packet.prim_id = s6_id;
      next_packet.bx_min  = s6_box[4:0];
      next_packet.bx_max  = s6_box[9:5];
      next_packet.by_min  = s6_box[14:10];
      next_packet.by_max  = s6_box[19:15];
      for (int e = 0; e < 4; e++) begin
        next_packet.edges[e].a  = s6_a[e];
        next_packet.edges[e].b  = s6_b[e];
        next_packet.edges[e].p  = s6_push[e] + push_product[e];
        next_packet.edges[e].e0 = s6_c[e] + (44'(corner_product[e]) <<< 15);
      end
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    packet <= next_packet;
  end

endmodule
