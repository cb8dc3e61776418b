// Top of the bin-raster setup unit: link, setup, broadcast, eight slices, list buffers, AXI writer and control.
module faaborg_bin
  import faaborg_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  apb_clk,
  input  logic                  core_rst_n,
  input  logic                  apb_rst_n,
  input  logic                  fabric_rst_n,

  // PRIMITIVE LINK
  input  logic                  prim_valid,
  input  logic [LINK_W-1:0]     prim_data,
  output logic                  prim_ready,

  // AXI4 WRITE MASTER
  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [39:0]           axi_awaddr,
  output logic                  axi_awid,
  output logic [7:0]            axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  output logic [127:0]          axi_wdata,
  output logic [15:0]           axi_wstrb,
  output logic                  axi_wlast,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,
  input  logic                  axi_bid,
  input  logic [1:0]            axi_bresp,

  // APB SLAVE
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // SCAN
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0] scan_in,    // top chains are open until stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0] scan_out
);

  // RESETS
  logic                  core_reset_n;
  logic                  core_reset_next_n;
  logic [NUM_SLICES-1:0] slice_reset_n;
  logic                  fabric_reset_n;
  logic                  apb_reset_n;
  logic                  apb_reset_core_n;
  logic                  core_reset_apb_n;

  // FRONT
  logic                  link_hold;
  logic                  flush_req;
  logic                  flush_sent;
  logic                  write_slot;
  logic                  fifo_room;
  logic                  prim_accepted;
  logic [LINK_W-1:0]     link_word;
  logic                  link_idle;
  logic                  fifo_valid;
  logic [LINK_W-1:0]     fifo_word;
  logic                  fifo_ready;
  logic                  fifo_empty;
  logic                  packet_valid;
  packet_t               packet;
  logic                  packet_pop;
  logic                  prim_dropped;
  logic                  prim_error;

  // BROADCAST BUS
  logic                  pkt_valid;
  logic                  pkt_first;
  logic [BEAT_W-1:0]     pkt_data;
  logic [NUM_SLICES-1:0] pkt_credit;

  // SLICES TO LIST BUFFERS
  logic [NUM_SLICES-1:0][3:0]   lw_en;
  logic [NUM_SLICES-1:0][23:0]  lw_row;
  logic [NUM_SLICES-1:0][7:0]   lw_mask;
  logic [NUM_SLICES-1:0][127:0] lw_entry;
  logic [NUM_SLICES-1:0][3:0]   dq_valid;
  logic [NUM_SLICES-1:0][19:0]  dq_block;
  logic [NUM_SLICES-1:0][3:0]   dq_flush;
  logic [NUM_SLICES-1:0][3:0]   da_valid;
  logic [NUM_SLICES-1:0][19:0]  da_block;
  logic [NUM_SLICES-1:0]        slice_flush_done;
  logic [NUM_SLICES-1:0]        perf_issue;
  logic [NUM_SLICES-1:0]        perf_stall;
  logic [NUM_SLICES-1:0]        perf_lost;

  // LIST BUFFERS TO WRITER
  logic [NUM_SLICES-1:0]        group_valid;
  logic [NUM_SLICES-1:0][4:0]   group_block;
  logic [NUM_SLICES-1:0][3:0]   group_mask;
  logic [NUM_SLICES-1:0][3:0]   group_flush;
  logic [NUM_SLICES-1:0]        group_grant;
  logic [NUM_SLICES-1:0][127:0] beat_data;
  logic [NUM_SLICES-1:0]        beat_pop;
  logic [NUM_SLICES-1:0]        drain_empty;

  // WRITER STATUS
  logic                  overflow;
  logic                  axi_error;
  logic                  stale_b;
  logic                  beat_done;
  logic                  drain_idle;
  logic                  clear_start;
  logic                  clear_busy;

  // REGISTER ACCESS
  logic                  cmd_valid;
  logic                  cmd_write;
  logic [11:0]           cmd_addr;
  logic [31:0]           cmd_wdata;
  logic                  cmd_done;
  logic [31:0]           cmd_rdata;
  logic                  cmd_error;
  logic                  reg_access;
  logic                  reg_write;
  logic [11:0]           reg_addr;
  logic [31:0]           reg_wdata;
  logic [31:0]           reg_rdata;
  logic                  reg_error;

  // CONFIGURATION AND STATUS
  logic [15:0][31:0]     pattern;
  logic [31:0]           scissor;
  logic [39:4]           list_base;
  logic [4:0]            stride_log2;
  logic                  flush_write;
  logic                  done_clear;
  logic                  clear_counters;
  logic                  status_done;
  logic                  status_busy;
  logic                  status_init;
  logic [31:0]           prim_count;
  logic [31:0]           drop_count;
  logic [31:0]           issue_count;
  logic [31:0]           stall_count;
  logic [31:0]           lost_count;
  logic [31:0]           beat_count;
  logic [31:0]           stale_b_count;

  // RESET SYNCHRONIZERS
  reset_sync u_reset (
    .core_clk          (core_clk),
    .apb_clk           (apb_clk),
    .core_rst_n        (core_rst_n),
    .apb_rst_n         (apb_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .core_reset_n      (core_reset_n),
    .core_reset_next_n (core_reset_next_n),
    .slice_reset_n     (slice_reset_n),
    .fabric_reset_n    (fabric_reset_n),
    .apb_reset_n       (apb_reset_n),
    .apb_reset_core_n  (apb_reset_core_n),
    .core_reset_apb_n  (core_reset_apb_n)
  );

  // LINK INPUT AND FIFO
  link_input u_link (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .rst_next_n    (core_reset_next_n),
    .scan_en       (scan_en),
    .prim_valid    (prim_valid),
    .prim_data     (prim_data),
    .prim_ready    (prim_ready),
    .link_hold     (link_hold),
    .flush_req     (flush_req),
    .write_slot    (write_slot),
    .fifo_room     (fifo_room),
    .prim_accepted (prim_accepted),
    .link_word     (link_word),
    .link_idle     (link_idle)
  );

  prim_fifo u_fifo (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .write_valid (prim_accepted),
    .write_word  (link_word),
    .write_slot  (write_slot),
    .fifo_room   (fifo_room),
    .read_valid  (fifo_valid),
    .read_word   (fifo_word),
    .read_ready  (fifo_ready),
    .fifo_empty  (fifo_empty)
  );

  // SETUP AND BROADCAST
  edge_setup u_setup (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .fifo_valid   (fifo_valid),
    .fifo_word    (fifo_word),
    .fifo_ready   (fifo_ready),
    .fifo_empty   (fifo_empty),
    .link_idle    (link_idle),
    .pattern      (pattern),
    .scissor      (scissor),
    .flush_req    (flush_req),
    .flush_sent   (flush_sent),
    .packet_valid (packet_valid),
    .packet       (packet),
    .packet_pop   (packet_pop),
    .prim_dropped (prim_dropped),
    .prim_error   (prim_error)
  );

  broadcast u_bcast (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .packet_valid (packet_valid),
    .packet       (packet),
    .packet_pop   (packet_pop),
    .pkt_credit   (pkt_credit),
    .pkt_valid    (pkt_valid),
    .pkt_first    (pkt_first),
    .pkt_data     (pkt_data)
  );

  // SLICES
  // Slice s takes scan ports TOP_SCAN_CHAINS + s * SLICE_SCAN_CHAINS upward.
  bin_slice u_slice_0 (
    .core_clk   (core_clk),
    .core_rst_n (slice_reset_n[0]),
    .slice_id   (3'd0),
    .pkt_valid  (pkt_valid),
    .pkt_first  (pkt_first),
    .pkt_data   (pkt_data),
    .pkt_credit (pkt_credit[0]),
    .lw_en      (lw_en[0]),
    .lw_row     (lw_row[0]),
    .lw_mask    (lw_mask[0]),
    .lw_entry   (lw_entry[0]),
    .dq_valid   (dq_valid[0]),
    .dq_block   (dq_block[0]),
    .dq_flush   (dq_flush[0]),
    .da_valid   (da_valid[0]),
    .da_block   (da_block[0]),
    .flush_done (slice_flush_done[0]),
    .perf_issue (perf_issue[0]),
    .perf_stall (perf_stall[0]),
    .perf_lost  (perf_lost[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  bin_slice u_slice_1 (
    .core_clk   (core_clk),
    .core_rst_n (slice_reset_n[1]),
    .slice_id   (3'd1),
    .pkt_valid  (pkt_valid),
    .pkt_first  (pkt_first),
    .pkt_data   (pkt_data),
    .pkt_credit (pkt_credit[1]),
    .lw_en      (lw_en[1]),
    .lw_row     (lw_row[1]),
    .lw_mask    (lw_mask[1]),
    .lw_entry   (lw_entry[1]),
    .dq_valid   (dq_valid[1]),
    .dq_block   (dq_block[1]),
    .dq_flush   (dq_flush[1]),
    .da_valid   (da_valid[1]),
    .da_block   (da_block[1]),
    .flush_done (slice_flush_done[1]),
    .perf_issue (perf_issue[1]),
    .perf_stall (perf_stall[1]),
    .perf_lost  (perf_lost[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  bin_slice u_slice_2 (
    .core_clk   (core_clk),
    .core_rst_n (slice_reset_n[2]),
    .slice_id   (3'd2),
    .pkt_valid  (pkt_valid),
    .pkt_first  (pkt_first),
    .pkt_data   (pkt_data),
    .pkt_credit (pkt_credit[2]),
    .lw_en      (lw_en[2]),
    .lw_row     (lw_row[2]),
    .lw_mask    (lw_mask[2]),
    .lw_entry   (lw_entry[2]),
    .dq_valid   (dq_valid[2]),
    .dq_block   (dq_block[2]),
    .dq_flush   (dq_flush[2]),
    .da_valid   (da_valid[2]),
    .da_block   (da_block[2]),
    .flush_done (slice_flush_done[2]),
    .perf_issue (perf_issue[2]),
    .perf_stall (perf_stall[2]),
    .perf_lost  (perf_lost[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  bin_slice u_slice_3 (
    .core_clk   (core_clk),
    .core_rst_n (slice_reset_n[3]),
    .slice_id   (3'd3),
    .pkt_valid  (pkt_valid),
    .pkt_first  (pkt_first),
    .pkt_data   (pkt_data),
    .pkt_credit (pkt_credit[3]),
    .lw_en      (lw_en[3]),
    .lw_row     (lw_row[3]),
    .lw_mask    (lw_mask[3]),
    .lw_entry   (lw_entry[3]),
    .dq_valid   (dq_valid[3]),
    .dq_block   (dq_block[3]),
    .dq_flush   (dq_flush[3]),
    .da_valid   (da_valid[3]),
    .da_block   (da_block[3]),
    .flush_done (slice_flush_done[3]),
    .perf_issue (perf_issue[3]),
    .perf_stall (perf_stall[3]),
    .perf_lost  (perf_lost[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  bin_slice u_slice_4 (
    .core_clk   (core_clk),
    .core_rst_n (slice_reset_n[4]),
    .slice_id   (3'd4),
    .pkt_valid  (pkt_valid),
    .pkt_first  (pkt_first),
    .pkt_data   (pkt_data),
    .pkt_credit (pkt_credit[4]),
    .lw_en      (lw_en[4]),
    .lw_row     (lw_row[4]),
    .lw_mask    (lw_mask[4]),
    .lw_entry   (lw_entry[4]),
    .dq_valid   (dq_valid[4]),
    .dq_block   (dq_block[4]),
    .dq_flush   (dq_flush[4]),
    .da_valid   (da_valid[4]),
    .da_block   (da_block[4]),
    .flush_done (slice_flush_done[4]),
    .perf_issue (perf_issue[4]),
    .perf_stall (perf_stall[4]),
    .perf_lost  (perf_lost[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 4 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 4 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  bin_slice u_slice_5 (
    .core_clk   (core_clk),
    .core_rst_n (slice_reset_n[5]),
    .slice_id   (3'd5),
    .pkt_valid  (pkt_valid),
    .pkt_first  (pkt_first),
    .pkt_data   (pkt_data),
    .pkt_credit (pkt_credit[5]),
    .lw_en      (lw_en[5]),
    .lw_row     (lw_row[5]),
    .lw_mask    (lw_mask[5]),
    .lw_entry   (lw_entry[5]),
    .dq_valid   (dq_valid[5]),
    .dq_block   (dq_block[5]),
    .dq_flush   (dq_flush[5]),
    .da_valid   (da_valid[5]),
    .da_block   (da_block[5]),
    .flush_done (slice_flush_done[5]),
    .perf_issue (perf_issue[5]),
    .perf_stall (perf_stall[5]),
    .perf_lost  (perf_lost[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 5 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 5 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  bin_slice u_slice_6 (
    .core_clk   (core_clk),
    .core_rst_n (slice_reset_n[6]),
    .slice_id   (3'd6),
    .pkt_valid  (pkt_valid),
    .pkt_first  (pkt_first),
    .pkt_data   (pkt_data),
    .pkt_credit (pkt_credit[6]),
    .lw_en      (lw_en[6]),
    .lw_row     (lw_row[6]),
    .lw_mask    (lw_mask[6]),
    .lw_entry   (lw_entry[6]),
    .dq_valid   (dq_valid[6]),
    .dq_block   (dq_block[6]),
    .dq_flush   (dq_flush[6]),
    .da_valid   (da_valid[6]),
    .da_block   (da_block[6]),
    .flush_done (slice_flush_done[6]),
    .perf_issue (perf_issue[6]),
    .perf_stall (perf_stall[6]),
    .perf_lost  (perf_lost[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 6 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 6 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  bin_slice u_slice_7 (
    .core_clk   (core_clk),
    .core_rst_n (slice_reset_n[7]),
    .slice_id   (3'd7),
    .pkt_valid  (pkt_valid),
    .pkt_first  (pkt_first),
    .pkt_data   (pkt_data),
    .pkt_credit (pkt_credit[7]),
    .lw_en      (lw_en[7]),
    .lw_row     (lw_row[7]),
    .lw_mask    (lw_mask[7]),
    .lw_entry   (lw_entry[7]),
    .dq_valid   (dq_valid[7]),
    .dq_block   (dq_block[7]),
    .dq_flush   (dq_flush[7]),
    .da_valid   (da_valid[7]),
    .da_block   (da_block[7]),
    .flush_done (slice_flush_done[7]),
    .perf_issue (perf_issue[7]),
    .perf_stall (perf_stall[7]),
    .perf_lost  (perf_lost[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 7 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 7 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // LIST BUFFERS AND DRAIN ENGINES
  list_buffer u_list_0 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .lw_en       (lw_en[0]),
    .lw_row      (lw_row[0]),
    .lw_mask     (lw_mask[0]),
    .lw_entry    (lw_entry[0]),
    .dq_valid    (dq_valid[0]),
    .dq_block    (dq_block[0]),
    .dq_flush    (dq_flush[0]),
    .da_valid    (da_valid[0]),
    .da_block    (da_block[0]),
    .group_valid (group_valid[0]),
    .group_block (group_block[0]),
    .group_mask  (group_mask[0]),
    .group_flush (group_flush[0]),
    .group_grant (group_grant[0]),
    .beat_data   (beat_data[0]),
    .beat_pop    (beat_pop[0]),
    .drain_empty (drain_empty[0])
  );

  list_buffer u_list_1 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .lw_en       (lw_en[1]),
    .lw_row      (lw_row[1]),
    .lw_mask     (lw_mask[1]),
    .lw_entry    (lw_entry[1]),
    .dq_valid    (dq_valid[1]),
    .dq_block    (dq_block[1]),
    .dq_flush    (dq_flush[1]),
    .da_valid    (da_valid[1]),
    .da_block    (da_block[1]),
    .group_valid (group_valid[1]),
    .group_block (group_block[1]),
    .group_mask  (group_mask[1]),
    .group_flush (group_flush[1]),
    .group_grant (group_grant[1]),
    .beat_data   (beat_data[1]),
    .beat_pop    (beat_pop[1]),
    .drain_empty (drain_empty[1])
  );

  list_buffer u_list_2 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .lw_en       (lw_en[2]),
    .lw_row      (lw_row[2]),
    .lw_mask     (lw_mask[2]),
    .lw_entry    (lw_entry[2]),
    .dq_valid    (dq_valid[2]),
    .dq_block    (dq_block[2]),
    .dq_flush    (dq_flush[2]),
    .da_valid    (da_valid[2]),
    .da_block    (da_block[2]),
    .group_valid (group_valid[2]),
    .group_block (group_block[2]),
    .group_mask  (group_mask[2]),
    .group_flush (group_flush[2]),
    .group_grant (group_grant[2]),
    .beat_data   (beat_data[2]),
    .beat_pop    (beat_pop[2]),
    .drain_empty (drain_empty[2])
  );

  list_buffer u_list_3 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .lw_en       (lw_en[3]),
    .lw_row      (lw_row[3]),
    .lw_mask     (lw_mask[3]),
    .lw_entry    (lw_entry[3]),
    .dq_valid    (dq_valid[3]),
    .dq_block    (dq_block[3]),
    .dq_flush    (dq_flush[3]),
    .da_valid    (da_valid[3]),
    .da_block    (da_block[3]),
    .group_valid (group_valid[3]),
    .group_block (group_block[3]),
    .group_mask  (group_mask[3]),
    .group_flush (group_flush[3]),
    .group_grant (group_grant[3]),
    .beat_data   (beat_data[3]),
    .beat_pop    (beat_pop[3]),
    .drain_empty (drain_empty[3])
  );

  list_buffer u_list_4 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .lw_en       (lw_en[4]),
    .lw_row      (lw_row[4]),
    .lw_mask     (lw_mask[4]),
    .lw_entry    (lw_entry[4]),
    .dq_valid    (dq_valid[4]),
    .dq_block    (dq_block[4]),
    .dq_flush    (dq_flush[4]),
    .da_valid    (da_valid[4]),
    .da_block    (da_block[4]),
    .group_valid (group_valid[4]),
    .group_block (group_block[4]),
    .group_mask  (group_mask[4]),
    .group_flush (group_flush[4]),
    .group_grant (group_grant[4]),
    .beat_data   (beat_data[4]),
    .beat_pop    (beat_pop[4]),
    .drain_empty (drain_empty[4])
  );

  list_buffer u_list_5 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .lw_en       (lw_en[5]),
    .lw_row      (lw_row[5]),
    .lw_mask     (lw_mask[5]),
    .lw_entry    (lw_entry[5]),
    .dq_valid    (dq_valid[5]),
    .dq_block    (dq_block[5]),
    .dq_flush    (dq_flush[5]),
    .da_valid    (da_valid[5]),
    .da_block    (da_block[5]),
    .group_valid (group_valid[5]),
    .group_block (group_block[5]),
    .group_mask  (group_mask[5]),
    .group_flush (group_flush[5]),
    .group_grant (group_grant[5]),
    .beat_data   (beat_data[5]),
    .beat_pop    (beat_pop[5]),
    .drain_empty (drain_empty[5])
  );

  list_buffer u_list_6 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .lw_en       (lw_en[6]),
    .lw_row      (lw_row[6]),
    .lw_mask     (lw_mask[6]),
    .lw_entry    (lw_entry[6]),
    .dq_valid    (dq_valid[6]),
    .dq_block    (dq_block[6]),
    .dq_flush    (dq_flush[6]),
    .da_valid    (da_valid[6]),
    .da_block    (da_block[6]),
    .group_valid (group_valid[6]),
    .group_block (group_block[6]),
    .group_mask  (group_mask[6]),
    .group_flush (group_flush[6]),
    .group_grant (group_grant[6]),
    .beat_data   (beat_data[6]),
    .beat_pop    (beat_pop[6]),
    .drain_empty (drain_empty[6])
  );

  list_buffer u_list_7 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .lw_en       (lw_en[7]),
    .lw_row      (lw_row[7]),
    .lw_mask     (lw_mask[7]),
    .lw_entry    (lw_entry[7]),
    .dq_valid    (dq_valid[7]),
    .dq_block    (dq_block[7]),
    .dq_flush    (dq_flush[7]),
    .da_valid    (da_valid[7]),
    .da_block    (da_block[7]),
    .group_valid (group_valid[7]),
    .group_block (group_block[7]),
    .group_mask  (group_mask[7]),
    .group_flush (group_flush[7]),
    .group_grant (group_grant[7]),
    .beat_data   (beat_data[7]),
    .beat_pop    (beat_pop[7]),
    .drain_empty (drain_empty[7])
  );

  // AXI WRITER AND OFFSET TABLE
  axi_writer u_axi (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .fabric_rst_n (fabric_reset_n),
    .scan_en      (scan_en),
    .list_base    (list_base),
    .stride_log2  (stride_log2),
    .group_valid  (group_valid),
    .group_block  (group_block),
    .group_mask   (group_mask),
    .group_flush  (group_flush),
    .group_grant  (group_grant),
    .beat_data    (beat_data),
    .beat_pop     (beat_pop),
    .drain_empty  (drain_empty),
    .overflow     (overflow),
    .axi_error    (axi_error),
    .stale_b      (stale_b),
    .beat_done    (beat_done),
    .drain_idle   (drain_idle),
    .clear_start  (clear_start),
    .clear_busy   (clear_busy),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_awid     (axi_awid),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp)
  );

  // APB SLAVE AND BRIDGE
  apb_slave u_apb (
    .apb_clk     (apb_clk),
    .apb_reset_n (apb_reset_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_wdata   (cmd_wdata),
    .cmd_done    (cmd_done),
    .cmd_rdata   (cmd_rdata),
    .cmd_error   (cmd_error)
  );

  apb_bridge u_bridge (
    .apb_clk          (apb_clk),
    .apb_reset_n      (apb_reset_n),
    .core_reset_apb_n (core_reset_apb_n),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_wdata        (cmd_wdata),
    .cmd_done         (cmd_done),
    .cmd_rdata        (cmd_rdata),
    .cmd_error        (cmd_error),
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .apb_reset_core_n (apb_reset_core_n),
    .reg_access       (reg_access),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error)
  );

  // REGISTERS, FLUSH AND COUNTERS
  core_regs u_regs (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .pattern        (pattern),
    .scissor        (scissor),
    .list_base      (list_base),
    .stride_log2    (stride_log2),
    .flush_write    (flush_write),
    .done_clear     (done_clear),
    .clear_counters (clear_counters),
    .status_done    (status_done),
    .status_busy    (status_busy),
    .status_init    (status_init),
    .overflow       (overflow),
    .prim_error     (prim_error),
    .axi_error      (axi_error),
    .prim_count     (prim_count),
    .drop_count     (drop_count),
    .issue_count    (issue_count),
    .stall_count    (stall_count),
    .lost_count     (lost_count),
    .beat_count     (beat_count),
    .stale_b_count  (stale_b_count)
  );

  flush_ctrl u_flush (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .flush_write      (flush_write),
    .done_clear       (done_clear),
    .status_done      (status_done),
    .status_busy      (status_busy),
    .status_init      (status_init),
    .flush_req        (flush_req),
    .flush_sent       (flush_sent),
    .link_hold        (link_hold),
    .slice_flush_done (slice_flush_done),
    .drain_idle       (drain_idle),
    .clear_start      (clear_start),
    .clear_busy       (clear_busy)
  );

  perf_counters u_perf (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .clear_counters (clear_counters),
    .prim_accepted  (prim_accepted),
    .prim_dropped   (prim_dropped),
    .perf_issue     (perf_issue),
    .perf_stall     (perf_stall),
    .perf_lost      (perf_lost),
    .beat_done      (beat_done),
    .stale_b        (stale_b),
    .prim_count     (prim_count),
    .drop_count     (drop_count),
    .issue_count    (issue_count),
    .stall_count    (stall_count),
    .lost_count     (lost_count),
    .beat_count     (beat_count),
    .stale_b_count  (stale_b_count)
  );

  // TOP SCAN PORTS
  // The top's own chains are stitched in the layout, so their outputs are
  // tied low here and their inputs are left open.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
