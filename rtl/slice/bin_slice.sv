// Bin-raster slice: walks its own blocks of each primitive and writes the bin lists.
module bin_slice
  import faaborg_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic [2:0]                   slice_id,

  input  logic                         pkt_valid,
  input  logic                         pkt_first,
  input  logic [BEAT_W-1:0]            pkt_data,
  output logic                         pkt_credit,

  output logic [3:0]                   lw_en,
  output logic [23:0]                  lw_row,
  output logic [7:0]                   lw_mask,
  output logic [127:0]                 lw_entry,

  output logic [3:0]                   dq_valid,
  output logic [19:0]                  dq_block,
  output logic [3:0]                   dq_flush,
  input  logic [3:0]                   da_valid,
  input  logic [19:0]                  da_block,

  output logic                         flush_done,
  output logic                         perf_issue,
  output logic                         perf_stall,
  output logic                         perf_lost,

  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  // PACKET BUFFER TO WALKER
  logic                   take;
  logic                   flush_free;
  logic                   head_ready;
  logic                   head_flush;
  logic [3:0][COEF_W-1:0] head_a;
  logic [3:0][COEF_W-1:0] head_b;
  logic [3:0][EVAL_W-1:0] head_start;
  logic [3:0][EVAL_W-1:0] head_full_base;
  logic [4:0]             head_bx_min;
  logic [4:0]             head_bx_max;
  logic [4:0]             head_by_min;
  logic [4:0]             head_by_max;
  logic [ID_W-1:0]        head_prim_id;
  logic [1:0]             head_ptype;
  logic [3:0]             head_col_first;
  logic [3:0]             head_row_first;
  logic [3:0]             head_col_last;
  logic [3:0]             head_row_last;
  logic                   head_last_col;
  logic                   head_last_row;

  slice_packet_in u_packet_in (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .slice_id       (slice_id),
    .pkt_valid      (pkt_valid),
    .pkt_first      (pkt_first),
    .pkt_data       (pkt_data),
    .pkt_credit     (pkt_credit),
    .take           (take),
    .flush_free     (flush_free),
    .head_ready     (head_ready),
    .head_flush     (head_flush),
    .head_a         (head_a),
    .head_b         (head_b),
    .head_start     (head_start),
    .head_full_base (head_full_base),
    .head_bx_min    (head_bx_min),
    .head_bx_max    (head_bx_max),
    .head_by_min    (head_by_min),
    .head_by_max    (head_by_max),
    .head_prim_id   (head_prim_id),
    .head_ptype     (head_ptype),
    .head_col_first (head_col_first),
    .head_row_first (head_row_first),
    .head_col_last  (head_col_last),
    .head_row_last  (head_row_last),
    .head_last_col  (head_last_col),
    .head_last_row  (head_last_row)
  );

  // WALKER TO CLASSIFY
  logic                   stall;
  logic                   active;
  logic                   issue;
  logic                   fresh;
  logic [3:0][EVAL_W-1:0] block_value;
  logic [3:0]             block_col;
  logic [3:0]             block_row;
  logic [3:0][COEF_W-1:0] minus_a;
  logic [3:0][COEF_W-1:0] minus_b;
  logic [3:0][COEF_W:0]   minus_ab;
  logic [3:0][EVAL_W-1:0] full_base;
  logic [3:0]             a_positive;
  logic [3:0]             b_positive;
  logic [4:0]             bx_min;
  logic [4:0]             bx_max;
  logic [4:0]             by_min;
  logic [4:0]             by_max;
  logic [ID_W-1:0]        prim_id;
  logic [1:0]             ptype;

  slice_walker u_walker (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .head_ready     (head_ready),
    .head_a         (head_a),
    .head_b         (head_b),
    .head_start     (head_start),
    .head_full_base (head_full_base),
    .head_bx_min    (head_bx_min),
    .head_bx_max    (head_bx_max),
    .head_by_min    (head_by_min),
    .head_by_max    (head_by_max),
    .head_prim_id   (head_prim_id),
    .head_ptype     (head_ptype),
    .head_col_first (head_col_first),
    .head_row_first (head_row_first),
    .head_col_last  (head_col_last),
    .head_row_last  (head_row_last),
    .head_last_col  (head_last_col),
    .head_last_row  (head_last_row),
    .take           (take),
    .stall          (stall),
    .active         (active),
    .issue          (issue),
    .fresh          (fresh),
    .block_value    (block_value),
    .block_col      (block_col),
    .block_row      (block_row),
    .minus_a        (minus_a),
    .minus_b        (minus_b),
    .minus_ab       (minus_ab),
    .full_base      (full_base),
    .a_positive     (a_positive),
    .b_positive     (b_positive),
    .bx_min         (bx_min),
    .bx_max         (bx_max),
    .by_min         (by_min),
    .by_max         (by_max),
    .prim_id        (prim_id),
    .ptype          (ptype)
  );

  // CLASSIFY TO LIST WRITE
  logic                   class_valid;
  logic [4:0]             class_block;
  logic [3:0][1:0]        class_cover;
  logic [ID_W-1:0]        class_prim_id;
  logic [1:0]             class_ptype;

  slice_classify u_classify (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .issue       (issue),
    .fresh       (fresh),
    .block_value (block_value),
    .block_col   (block_col),
    .block_row   (block_row),
    .minus_a     (minus_a),
    .minus_b     (minus_b),
    .minus_ab    (minus_ab),
    .full_base   (full_base),
    .a_positive  (a_positive),
    .b_positive  (b_positive),
    .bx_min      (bx_min),
    .bx_max      (bx_max),
    .by_min      (by_min),
    .by_max      (by_max),
    .prim_id     (prim_id),
    .ptype       (ptype),
    .out_valid   (class_valid),
    .out_block   (class_block),
    .out_cover   (class_cover),
    .out_prim_id (class_prim_id),
    .out_ptype   (class_ptype)
  );

  // LIST WRITE
  slice_list_write u_list_write (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (class_valid),
    .in_block   (class_block),
    .in_cover   (class_cover),
    .in_prim_id (class_prim_id),
    .in_ptype   (class_ptype),
    .active     (active),
    .issue      (issue),
    .stall      (stall),
    .head_flush (head_flush),
    .flush_free (flush_free),
    .flush_done (flush_done),
    .lw_en      (lw_en),
    .lw_row     (lw_row),
    .lw_mask    (lw_mask),
    .lw_entry   (lw_entry),
    .dq_valid   (dq_valid),
    .dq_block   (dq_block),
    .dq_flush   (dq_flush),
    .da_valid   (da_valid),
    .da_block   (da_block),
    .perf_issue (perf_issue),
    .perf_stall (perf_stall),
    .perf_lost  (perf_lost)
  );

  // SCAN
  // Chains are stitched after placement, so the ports are only tied here.
  assign scan_out = '0;

endmodule
