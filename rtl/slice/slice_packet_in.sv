// Packet input registers, ownership filter, start values and packet buffer of one slice.
module slice_packet_in
  import faaborg_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           scan_en,
  input  logic [2:0]                     slice_id,

  input  logic                           pkt_valid,
  input  logic                           pkt_first,
  input  logic [BEAT_W-1:0]              pkt_data,
  output logic                           pkt_credit,

  input  logic                           take,          // walker loads the head this cycle
  input  logic                           flush_free,    // flush marker at the head is finished
  output logic                           head_ready,    // head holds a primitive
  output logic                           head_flush,    // head holds a flush marker

  output logic [3:0][COEF_W-1:0]         head_a,
  output logic [3:0][COEF_W-1:0]         head_b,
  output logic [3:0][EVAL_W-1:0]         head_start,    // block-max value of the first owned block, push-out included
  output logic [3:0][EVAL_W-1:0]         head_full_base,
  output logic [4:0]                     head_bx_min,
  output logic [4:0]                     head_bx_max,
  output logic [4:0]                     head_by_min,
  output logic [4:0]                     head_by_max,
  output logic [ID_W-1:0]                head_prim_id,
  output logic [1:0]                     head_ptype,
  output logic [3:0]                     head_col_first,
  output logic [3:0]                     head_row_first,
  output logic [3:0]                     head_col_last,
  output logic [3:0]                     head_row_last,
  output logic                           head_last_col, // first owned column is the last of its row
  output logic                           head_last_row  // first owned row is the last
);

  localparam int PTR_W      = (PKT_DEPTH > 1) ? $clog2(PKT_DEPTH) : 1;
  localparam int CNT_W      = $clog2(PKT_DEPTH + 1);
  localparam int MULTIPLE_W = COEF_W + 4;

  typedef struct packed {
    logic                        flush;
    logic [3:0][COEF_W-1:0]      a;
    logic [3:0][COEF_W-1:0]      b;
    logic [3:0][EVAL_W-1:0]      base;          // E0 + P
    logic [3:0][MULTIPLE_W-1:0]  multiple;      // block steps to the first owned block's max corner
    logic [3:0][EVAL_W-1:0]      full_base;     // -P - 1 - (|A| + |B|) * 2^14
    logic [4:0]                  bx_min;
    logic [4:0]                  bx_max;
    logic [4:0]                  by_min;
    logic [4:0]                  by_max;
    logic [ID_W-1:0]             prim_id;
    logic [1:0]                  ptype;
    logic [3:0]                  col_first;
    logic [3:0]                  row_first;
    logic [3:0]                  col_last;
    logic [3:0]                  row_last;
    logic                        last_col;
    logic                        last_row;
  } buffer_entry_t;

  // INPUT REGISTERS
  logic              in_valid_q;
  logic              in_first_q;
  logic [BEAT_W-1:0] in_data_q;
  logic [BEAT_W-1:0] low_beat_q;
  logic              in_data_clk;
  logic              low_beat_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_valid_q <= 1'b0;
      in_first_q <= 1'b0;
    end else begin
      in_valid_q <= pkt_valid;
      in_first_q <= pkt_first;
    end
  end

  clock_gate u_gate_in (
    .clk_in      (core_clk),
    .enable      (pkt_valid),
    .test_enable (scan_en),
    .clk_out     (in_data_clk)
  );

  always_ff @(posedge in_data_clk) begin
    in_data_q <= pkt_data;
  end

  clock_gate u_gate_low (
    .clk_in      (core_clk),
    .enable      (in_valid_q & in_first_q),
    .test_enable (scan_en),
    .clk_out     (low_beat_clk)
  );

  always_ff @(posedge low_beat_clk) begin
    low_beat_q <= in_data_q;
  end

  // PACKET ASSEMBLY
  packet_t packet;
  logic    second_beat;

  assign packet      = packet_t'({in_data_q[PACKET_W-BEAT_W-1:0], low_beat_q});
  assign second_beat = in_valid_q & ~in_first_q;

  // OWNERSHIP
  logic [3:0] block_x_min;
  logic [3:0] block_x_max;
  logic [3:0] block_y_min;
  logic [3:0] block_y_max;
  logic [1:0] col_offset;
  logic       row_offset;
  logic [4:0] col_first;
  logic [4:0] row_first;
  logic       owned;
  logic       keep;

  assign block_x_min = packet.bx_min[4:1];
  assign block_x_max = packet.bx_max[4:1];
  assign block_y_min = packet.by_min[4:1];
  assign block_y_max = packet.by_max[4:1];
  assign col_offset  = slice_id[1:0] - block_x_min[1:0];
  assign row_offset  = slice_id[2] ^ block_y_min[0];
  assign col_first   = {1'b0, block_x_min} + {3'b000, col_offset};
  assign row_first   = {1'b0, block_y_min} + {4'b0000, row_offset};
  assign owned       = (col_first <= {1'b0, block_x_max}) & (row_first <= {1'b0, block_y_max});
  assign keep        = packet.flush | owned;

  // START VALUES
  // The walker holds E + P at each block's max corner, so the push-out and the
  // corner shift are folded in: A*(col_offset + [A > 0]) + B*(row_offset + [B > 0])
  // block steps of 2^15 units. The step multiple and E0 + P are stored apart and
  // added at the buffer's head, which keeps the sign and box logic out of any
  // long sum. A*[A > 0] is max(A, 0).
  logic [3:0][EVAL_W-1:0]     start_base;
  logic [3:0][MULTIPLE_W-1:0] start_multiple;
  logic [3:0][EVAL_W-1:0]     start_full_base;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic [MULTIPLE_W-1:0] coef_a;
      logic [MULTIPLE_W-1:0] coef_b;
      logic [MULTIPLE_W-1:0] term_a_one;
      logic [MULTIPLE_W-1:0] term_a_two;
      logic [MULTIPLE_W-1:0] term_a_corner;
      logic [MULTIPLE_W-1:0] term_b_one;
      logic [MULTIPLE_W-1:0] term_b_corner;

      coef_a = {{(MULTIPLE_W-COEF_W){packet.edges[e].a[COEF_W-1]}}, packet.edges[e].a};
      coef_b = {{(MULTIPLE_W-COEF_W){packet.edges[e].b[COEF_W-1]}}, packet.edges[e].b};

      term_a_one    = col_offset[0] ? coef_a : '0;
      term_a_two    = col_offset[1] ? (coef_a << 1) : '0;
      term_a_corner = coef_a[MULTIPLE_W-1] ? '0 : coef_a;
      term_b_one    = row_offset ? coef_b : '0;
      term_b_corner = coef_b[MULTIPLE_W-1] ? '0 : coef_b;

      start_multiple[e] = term_a_one + term_a_two + term_a_corner + term_b_one + term_b_corner;
      start_base[e]     = packet.edges[e].e0 + {{(EVAL_W-PUSH_W){packet.edges[e].p[PUSH_W-1]}}, packet.edges[e].p};
    end
  end

  // FULL TEST BASE
  // E_min - 1 of a bin is its block-max value plus this base, less the bin's
  // own offset. -|A| is taken as (A xor s) + s with s = [A > 0], so the two
  // increments join the sum at bit 14.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic              a_positive;
      logic              b_positive;
      logic [EVAL_W-1:0] flip_a;
      logic [EVAL_W-1:0] flip_b;
      logic [EVAL_W-1:0] push_inverse;
      logic [EVAL_W-1:0] increments;

      a_positive   = ~packet.edges[e].a[COEF_W-1] & (|packet.edges[e].a);
      b_positive   = ~packet.edges[e].b[COEF_W-1] & (|packet.edges[e].b);
      flip_a       = {{(EVAL_W-COEF_W){packet.edges[e].a[COEF_W-1]}}, packet.edges[e].a} ^ {EVAL_W{a_positive}};
      flip_b       = {{(EVAL_W-COEF_W){packet.edges[e].b[COEF_W-1]}}, packet.edges[e].b} ^ {EVAL_W{b_positive}};
      push_inverse = ~{{(EVAL_W-PUSH_W){packet.edges[e].p[PUSH_W-1]}}, packet.edges[e].p};
      increments   = EVAL_W'({a_positive & b_positive, a_positive ^ b_positive}) << 14;

      start_full_base[e] = push_inverse + (flip_a << 14) + (flip_b << 14) + increments;
    end
  end

  // BUFFER CONTROL
  logic [PTR_W-1:0] write_ptr_q;
  logic [PTR_W-1:0] read_ptr_q;
  logic [CNT_W-1:0] count_q;
  logic             push_entry;
  logic             pop_entry;
  logic             drop;
  logic [PTR_W-1:0] write_ptr_next;
  logic [PTR_W-1:0] read_ptr_next;
  logic [CNT_W-1:0] count_next;

  assign push_entry = second_beat & keep;
  assign drop       = second_beat & ~keep;
  assign pop_entry  = take | flush_free;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(PKT_DEPTH - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  assign write_ptr_next = push_entry ? next_ptr(write_ptr_q) : write_ptr_q;
  assign read_ptr_next  = pop_entry ? next_ptr(read_ptr_q) : read_ptr_q;
  assign count_next     = count_q + CNT_W'(push_entry) - CNT_W'(pop_entry);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      write_ptr_q <= write_ptr_next;
      read_ptr_q  <= read_ptr_next;
      count_q     <= count_next;
    end
  end

  // BUFFER ENTRIES
  buffer_entry_t entry_in;
  buffer_entry_t entry_q [PKT_DEPTH];

  always_comb begin
    entry_in.flush     = packet.flush;
    for (int e = 0; e < 4; e++) begin
      entry_in.a[e]         = packet.edges[e].a;
      entry_in.b[e]         = packet.edges[e].b;
      entry_in.base[e]      = start_base[e];
      entry_in.multiple[e]  = start_multiple[e];
      entry_in.full_base[e] = start_full_base[e];
    end
    entry_in.bx_min    = packet.bx_min;
    entry_in.bx_max    = packet.bx_max;
    entry_in.by_min    = packet.by_min;
    entry_in.by_max    = packet.by_max;
    entry_in.prim_id   = packet.prim_id;
    entry_in.ptype     = packet.ptype;
    entry_in.col_first = col_first[3:0];
    entry_in.row_first = row_first[3:0];
    entry_in.col_last  = block_x_max;
    entry_in.row_last  = block_y_max;
    entry_in.last_col  = (col_first + 5'd4) > {1'b0, block_x_max};
    entry_in.last_row  = (row_first + 5'd2) > {1'b0, block_y_max};
  end

  for (genvar i = 0; i < PKT_DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate_entry (
      .clk_in      (core_clk),
      .enable      (push_entry & (write_ptr_q == PTR_W'(i))),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    buffer_entry_t entry_reg;

    always_ff @(posedge entry_clk) begin
      entry_reg <= entry_in;
    end

    assign entry_q[i] = entry_reg;
  end

  // HEAD STATE
  // Kept in flops so that the walker's choice sees no buffer logic.
  logic head_ready_q;
  logic head_flush_q;
  logic next_flush;

  always_comb begin
    next_flush = entry_q[read_ptr_next].flush;
    if (push_entry && (write_ptr_q == read_ptr_next)) begin
      next_flush = packet.flush;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_ready_q <= 1'b0;
      head_flush_q <= 1'b0;
    end else begin
      head_ready_q <= (count_next != '0) & ~next_flush;
      head_flush_q <= (count_next != '0) & next_flush;
    end
  end

  assign head_ready = head_ready_q;
  assign head_flush = head_flush_q;

  // HEAD FIELDS
  assign head_a         = entry_q[read_ptr_q].a;
  assign head_b         = entry_q[read_ptr_q].b;
  for (genvar e = 0; e < 4; e++) begin : g_start
    logic [MULTIPLE_W-1:0] multiple;

    assign multiple      = entry_q[read_ptr_q].multiple[e];
    assign head_start[e] = entry_q[read_ptr_q].base[e]
                         + {{(EVAL_W-MULTIPLE_W-15){multiple[MULTIPLE_W-1]}}, multiple, 15'd0};
  end

  assign head_full_base = entry_q[read_ptr_q].full_base;
  assign head_bx_min    = entry_q[read_ptr_q].bx_min;
  assign head_bx_max    = entry_q[read_ptr_q].bx_max;
  assign head_by_min    = entry_q[read_ptr_q].by_min;
  assign head_by_max    = entry_q[read_ptr_q].by_max;
  assign head_prim_id   = entry_q[read_ptr_q].prim_id;
  assign head_ptype     = entry_q[read_ptr_q].ptype;
  assign head_col_first = entry_q[read_ptr_q].col_first;
  assign head_row_first = entry_q[read_ptr_q].row_first;
  assign head_col_last  = entry_q[read_ptr_q].col_last;
  assign head_row_last  = entry_q[read_ptr_q].row_last;
  assign head_last_col  = entry_q[read_ptr_q].last_col;
  assign head_last_row  = entry_q[read_ptr_q].last_row;

  // CREDIT RETURN
  // A dropped packet and a freed head can meet in one cycle, so owed credits
  // are counted and returned one pulse at a time.
  logic [2:0] owed_q;
  logic [2:0] owed_total;
  logic       credit_q;

  assign owed_total = owed_q + 3'(drop) + 3'(pop_entry);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      owed_q   <= '0;
      credit_q <= 1'b0;
    end else begin
      owed_q   <= owed_total - 3'(owed_total != '0);
      credit_q <= owed_total != '0;
    end
  end

  assign pkt_credit = credit_q;

endmodule
