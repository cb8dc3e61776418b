// List writes, line states, pending slots, flush lines and walker stall of one slice.
module slice_list_write
  import faaborg_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           scan_en,

  // classified block
  input  logic                           in_valid,
  input  logic [4:0]                     in_block,
  input  logic [3:0][1:0]                in_cover,
  input  logic [ID_W-1:0]                in_prim_id,
  input  logic [1:0]                     in_ptype,

  // walker
  input  logic                           active,
  input  logic                           issue,
  output logic                           stall,

  // flush marker
  input  logic                           head_flush,
  output logic                           flush_free,
  output logic                           flush_done,

  // list macros and drain
  output logic [3:0]                     lw_en,
  output logic [23:0]                    lw_row,
  output logic [7:0]                     lw_mask,
  output logic [127:0]                   lw_entry,
  output logic [3:0]                     dq_valid,
  output logic [19:0]                    dq_block,
  output logic [3:0]                     dq_flush,
  input  logic [3:0]                     da_valid,
  input  logic [19:0]                    da_block,

  output logic                           perf_issue,
  output logic                           perf_stall,
  output logic                           perf_lost
);

  // Blocks between the walker and the list write: the classify stage, its
  // output register, the head and the skid queue behind it.
  localparam int SKID_DEPTH  = 4;
  localparam int QUEUE_DEPTH = SKID_DEPTH - 1;
  localparam int QPTR_W      = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic [4:0]      block;
    logic [3:0][1:0] coverage;
    logic [ID_W-1:0] prim_id;
    logic [1:0]      ptype;
  } block_t;

  // FREE NOTICE REGISTERS
  logic [3:0]      da_valid_q;
  logic [3:0][4:0] da_block_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      da_valid_q <= '0;
    end else begin
      da_valid_q <= da_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    da_block_q <= da_block;
  end

  // STATE
  logic                 head_valid_q;
  block_t               head_q;
  logic [3:0]           head_done_q;    // entry of macro b written or parked
  block_t               queue_q [QUEUE_DEPTH];
  logic [QPTR_W-1:0]    queue_read_q;
  logic [QPTR_W-1:0]    queue_write_q;
  logic [QPTR_W:0]      queue_count_q;
  logic [3:0]           slot_valid_q;
  logic [3:0][4:0]      slot_block_q;
  logic [3:0][31:0]     slot_entry_q;
  logic [3:0][31:0][1:0] count_q;       // entries in each bin's open line
  logic [3:0][31:0]     busy_q;         // line requested, free notice not yet seen
  logic [3:0]           head_busy_q;    // busy_q and count_q at the head's bin (flush: the flush bin)
  logic [3:0][1:0]      head_count_q;
  logic [3:0]           slot_busy_q;    // busy_q and count_q at the slot's bin
  logic [3:0][1:0]      slot_count_q;
  logic [2:0]           occupancy_q;
  logic                 stall_q;
  logic                 flush_run_q;
  logic [3:0][4:0]      flush_block_q;
  logic [3:0]           flush_last_q;
  logic                 flush_done_q;

  // INCOMING BLOCK
  block_t in_record;
  logic   in_push;
  logic   in_drop;            // every bin none, nothing to write

  assign in_record.block    = in_block;
  assign in_record.coverage = in_cover;
  assign in_record.prim_id  = in_prim_id;
  assign in_record.ptype    = in_ptype;
  assign in_push            = in_valid & (|in_cover);
  assign in_drop            = in_valid & ~(|in_cover);

  // WRITE DECISION
  // A head entry is written when its line is free and no older entry of the
  // same bin waits in the slot. Otherwise the slot's entry takes the port if its
  // line is free, and the head entry moves into the slot. The head is blocked
  // only when both lines are busy.
  logic [3:0]       want;
  logic [3:0]       same_bin;
  logic [3:0]       write_head;
  logic [3:0]       write_slot;
  logic [3:0]       park;
  logic [3:0]       blocked_macro;
  logic             blocked;
  logic             retire;
  logic [3:0]       write_valid;
  logic [3:0][4:0]  write_block;
  logic [3:0][1:0]  write_count;
  logic [3:0][31:0] write_entry;
  logic [3:0]       fill;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      want[b]          = head_valid_q & (head_q.coverage[b] != COVER_NULL) & ~head_done_q[b];
      same_bin[b]      = slot_valid_q[b] & (slot_block_q[b] == head_q.block);
      write_head[b]    = want[b] & ~head_busy_q[b] & ~same_bin[b];
      write_slot[b]    = slot_valid_q[b] & ~slot_busy_q[b] & ~write_head[b];
      park[b]          = want[b] & ~write_head[b] & (~slot_valid_q[b] | write_slot[b]);
      blocked_macro[b] = want[b] & ~write_head[b] & ~park[b];

      write_valid[b] = write_head[b] | write_slot[b];
      write_block[b] = write_head[b] ? head_q.block : slot_block_q[b];
      write_count[b] = write_head[b] ? head_count_q[b] : slot_count_q[b];
      write_entry[b] = write_head[b] ? {head_q.coverage[b], head_q.ptype, head_q.prim_id} : slot_entry_q[b];
      fill[b]        = write_valid[b] & (write_count[b] == 2'd3);
    end
  end

  assign blocked = |blocked_macro;
  assign retire  = head_valid_q & ~blocked;

  // FLUSH LINES
  // Each macro walks its 32 bins on its own, waiting at a busy one. The open
  // line is completed with null entries before it is requested: a count of 0
  // or 1 first pads row 0 and counts as 2, and row 1 is padded together with
  // the request.
  logic       flush_start;
  logic       flush_finish;
  logic [3:0] flush_pad;
  logic [3:0] flush_request;

  assign flush_start   = head_flush & ~flush_run_q & ~active & (occupancy_q == '0) & ~(|slot_valid_q);
  assign flush_finish  = flush_run_q & (&flush_last_q);
  assign flush_free    = flush_finish;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      flush_pad[b]     = flush_run_q & ~flush_last_q[b] & ~head_busy_q[b];
      flush_request[b] = flush_pad[b] & head_count_q[b][1];
    end
  end

  logic            flush_run_next;
  logic [3:0][4:0] flush_block_next;
  logic [3:0]      flush_last_next;

  always_comb begin
    flush_run_next   = (flush_run_q & ~flush_finish) | flush_start;
    flush_block_next = flush_block_q;
    flush_last_next  = flush_last_q;
    for (int b = 0; b < 4; b++) begin
      if (flush_start) begin
        flush_block_next[b] = '0;
        flush_last_next[b]  = 1'b0;
      end else if (flush_request[b]) begin
        flush_block_next[b] = flush_block_q[b] + 5'd1;
        flush_last_next[b]  = flush_block_q[b] == 5'd31;
      end
    end
  end

  // LINE STATES
  logic [3:0][31:0][1:0] count_next;
  logic [3:0][31:0]      busy_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int x = 0; x < 32; x++) begin
        count_next[b][x] = count_q[b][x];
        busy_next[b][x]  = busy_q[b][x];
        if (da_valid_q[b] && (da_block_q[b] == 5'(x))) begin
          busy_next[b][x] = 1'b0;
        end
        if (write_valid[b] && (write_block[b] == 5'(x))) begin
          count_next[b][x] = write_count[b] + 2'd1;
          if (fill[b]) begin
            busy_next[b][x] = 1'b1;
          end
        end
        if (flush_pad[b] && (flush_block_q[b] == 5'(x))) begin
          count_next[b][x] = flush_request[b] ? 2'd0 : 2'd2;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_q <= '0;
      busy_q  <= '0;
    end else begin
      count_q <= count_next;
      busy_q  <= busy_next;
    end
  end

  // HEAD AND SKID QUEUE
  logic              head_load;
  logic              from_queue;
  logic              from_input;
  logic              queue_push;
  logic              head_valid_next;
  block_t            head_next;
  logic [3:0]        head_done_next;

  assign head_load       = ~head_valid_q | retire;
  assign from_queue      = head_load & (queue_count_q != '0);
  assign from_input      = head_load & (queue_count_q == '0) & in_push;
  assign queue_push      = in_push & ~from_input;
  assign head_valid_next = head_load ? (from_queue | from_input) : 1'b1;
  assign head_done_next  = head_load ? 4'b0000 : (head_done_q | write_head | park);

  // The read pointer wraps at QUEUE_DEPTH, so its last code is never reached;
  // the selection still names an entry for it, so that no code reads outside
  // the queue.
  block_t            queue_head;

  always_comb begin
    queue_head = queue_q[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (queue_read_q == QPTR_W'(i)) begin
        queue_head = queue_q[i];
      end
    end
  end

  always_comb begin
    head_next = head_q;
    if (from_queue) begin
      head_next = queue_head;
    end else if (from_input) begin
      head_next = in_record;
    end
  end

  function automatic logic [QPTR_W-1:0] next_queue_ptr(input logic [QPTR_W-1:0] ptr);
    if (ptr == QPTR_W'(QUEUE_DEPTH - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_valid_q  <= 1'b0;
      head_done_q   <= '0;
      queue_read_q  <= '0;
      queue_write_q <= '0;
      queue_count_q <= '0;
    end else begin
      head_valid_q  <= head_valid_next;
      head_done_q   <= head_done_next;
      queue_read_q  <= from_queue ? next_queue_ptr(queue_read_q) : queue_read_q;
      queue_write_q <= queue_push ? next_queue_ptr(queue_write_q) : queue_write_q;
      queue_count_q <= queue_count_q + (QPTR_W+1)'(queue_push) - (QPTR_W+1)'(from_queue);
    end
  end

  logic head_clk;

  clock_gate u_gate_head (
    .clk_in      (core_clk),
    .enable      (from_queue | from_input),
    .test_enable (scan_en),
    .clk_out     (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_next;
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic queue_clk;

    clock_gate u_gate_queue (
      .clk_in      (core_clk),
      .enable      (queue_push & (queue_write_q == QPTR_W'(i))),
      .test_enable (scan_en),
      .clk_out     (queue_clk)
    );

    block_t queue_entry;

    always_ff @(posedge queue_clk) begin
      queue_entry <= in_record;
    end

    assign queue_q[i] = queue_entry;
  end

  // PENDING SLOTS
  logic [3:0]      slot_valid_next;
  logic [3:0][4:0] slot_block_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      slot_valid_next[b] = park[b] | (slot_valid_q[b] & ~write_slot[b]);
      slot_block_next[b] = park[b] ? head_q.block : slot_block_q[b];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_valid_q <= '0;
    end else begin
      slot_valid_q <= slot_valid_next;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate_slot (
      .clk_in      (core_clk),
      .enable      (park[b]),
      .test_enable (scan_en),
      .clk_out     (slot_clk)
    );

    logic [4:0]  slot_block;
    logic [31:0] slot_entry;

    always_ff @(posedge slot_clk) begin
      slot_block <= head_q.block;
      slot_entry <= {head_q.coverage[b], head_q.ptype, head_q.prim_id};
    end

    assign slot_block_q[b] = slot_block;
    assign slot_entry_q[b] = slot_entry;
  end

  // LINE STATE LOOKUPS
  // The states of the bins that the next cycle decides on are read from the
  // next-state arrays, so the decision itself starts from flops.
  logic [3:0][4:0] head_index_next;
  logic [3:0]      head_busy_next;
  logic [3:0]      slot_busy_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      head_index_next[b] = flush_run_next ? flush_block_next[b] : head_next.block;
      head_busy_next[b]  = busy_next[b][head_index_next[b]];
      slot_busy_next[b]  = busy_next[b][slot_block_next[b]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_busy_q <= '0;
      slot_busy_q <= '0;
    end else begin
      head_busy_q <= head_busy_next;
      slot_busy_q <= slot_busy_next;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      head_count_q[b] <= count_next[b][head_index_next[b]];
      slot_count_q[b] <= count_next[b][slot_block_next[b]];
    end
  end

  // WALKER STALL
  // The stall flop is set only for a cycle in which the head will be blocked,
  // which is known a cycle early from the next-state lookups and the free
  // notices. The walker then issues again in the cycle that a line frees.
  logic [3:0] want_next;
  logic       blocked_next;
  logic [2:0] occupancy_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      want_next[b] = head_valid_next & (head_next.coverage[b] != COVER_NULL) & ~head_done_next[b];
    end
    blocked_next   = |(want_next & slot_valid_next & slot_busy_next & head_busy_next);
    occupancy_next = occupancy_q + 3'(issue) - 3'(retire) - 3'(in_drop);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      occupancy_q <= '0;
      stall_q     <= 1'b0;
    end else begin
      occupancy_q <= occupancy_next;
      stall_q     <= blocked_next & (occupancy_next >= 3'(SKID_DEPTH));
    end
  end

  assign stall = stall_q;

  // FLUSH STATE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_run_q   <= 1'b0;
      flush_block_q <= '0;
      flush_last_q  <= '0;
      flush_done_q  <= 1'b0;
    end else begin
      flush_run_q   <= flush_run_next;
      flush_block_q <= flush_block_next;
      flush_last_q  <= flush_last_next;
      flush_done_q  <= flush_finish;
    end
  end

  assign flush_done = flush_done_q;

  // LIST WRITE AND DRAIN REQUEST REGISTERS
  logic [3:0]       lw_en_q;
  logic [3:0][5:0]  lw_row_q;
  logic [3:0][1:0]  lw_mask_q;
  logic [3:0][31:0] lw_entry_q;
  logic [3:0]       dq_valid_q;
  logic [3:0][4:0]  dq_block_q;
  logic [3:0]       dq_flush_q;
  logic [3:0][4:0]  port_block;
  logic [3:0][1:0]  port_count;

  // A flush leaves the head and the slots empty, so its padding has the port to itself.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      port_block[b] = flush_run_q ? flush_block_q[b] : write_block[b];
      port_count[b] = flush_run_q ? head_count_q[b] : write_count[b];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lw_en_q    <= '0;
      dq_valid_q <= '0;
    end else begin
      lw_en_q    <= write_valid | flush_pad;
      dq_valid_q <= fill | flush_request;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_port
    logic write_clk;
    logic request_clk;

    clock_gate u_gate_write (
      .clk_in      (core_clk),
      .enable      (write_valid[b] | flush_pad[b]),
      .test_enable (scan_en),
      .clk_out     (write_clk)
    );

    logic [5:0]  row;
    logic [1:0]  mask;
    logic [31:0] entry;

    always_ff @(posedge write_clk) begin
      row   <= {port_block[b], port_count[b][1]};
      mask  <= {port_count[b][0] | flush_run_q, ~port_count[b][0]};
      entry <= flush_run_q ? 32'd0 : write_entry[b];
    end

    assign lw_row_q[b]   = row;
    assign lw_mask_q[b]  = mask;
    assign lw_entry_q[b] = entry;

    clock_gate u_gate_request (
      .clk_in      (core_clk),
      .enable      (fill[b] | flush_request[b]),
      .test_enable (scan_en),
      .clk_out     (request_clk)
    );

    logic [4:0] request_block;
    logic       request_flush;

    always_ff @(posedge request_clk) begin
      request_block <= port_block[b];
      request_flush <= flush_run_q;
    end

    assign dq_block_q[b] = request_block;
    assign dq_flush_q[b] = request_flush;
  end

  assign lw_en    = lw_en_q;
  assign lw_row   = lw_row_q;
  assign lw_mask  = lw_mask_q;
  assign lw_entry = lw_entry_q;
  assign dq_valid = dq_valid_q;
  assign dq_block = dq_block_q;
  assign dq_flush = dq_flush_q;

  // PERFORMANCE PULSES
  logic perf_issue_q;
  logic perf_stall_q;
  logic perf_lost_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      perf_issue_q <= 1'b0;
      perf_stall_q <= 1'b0;
      perf_lost_q  <= 1'b0;
    end else begin
      perf_issue_q <= issue;
      perf_stall_q <= active & ~issue & blocked;
      perf_lost_q  <= active & ~issue & ~blocked;
    end
  end

  assign perf_issue = perf_issue_q;
  assign perf_stall = perf_stall_q;
  assign perf_lost  = perf_lost_q;

`ifndef SYNTHESIS
  // CHECKS
  // The line states are read here from the bin arrays, not from the lookup
  // flops that the logic uses, so a wrong lookup shows as a failure. The
  // checks wait for the first reset, because from a random start state the
  // reset copy can read high before the synchronizer has filled.
  // Four reset cycles in a row arm them: from a random start the reset copy
  // can show up to three stray low cycles before the real reset arrives.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_rst_n === 1'b1)
      reset_cycles <= 3'd0;
    else if (reset_cycles != 3'd4)
      reset_cycles <= reset_cycles + 3'd1;
    if (reset_cycles == 3'd4)
      checks_armed <= 1'b1;
  end

  logic [3:0] line_blocked;
  logic       lines_blocked;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      line_blocked[b] = want[b] & slot_valid_q[b] & busy_q[b][slot_block_q[b]] & busy_q[b][head_q.block];
    end
    lines_blocked = |line_blocked;
  end

  perf_issue_check : assert property (@(posedge core_clk) disable iff (!checks_armed || core_rst_n !== 1'b1)
    perf_issue == $past(active & ~stall_q));

  perf_stall_check : assert property (@(posedge core_clk) disable iff (!checks_armed || core_rst_n !== 1'b1)
    perf_stall == $past(active & stall_q & lines_blocked));

  perf_lost_check : assert property (@(posedge core_clk) disable iff (!checks_armed || core_rst_n !== 1'b1)
    perf_lost == $past(active & stall_q & ~lines_blocked));

  perf_one_check : assert property (@(posedge core_clk) disable iff (!checks_armed || core_rst_n !== 1'b1)
    !$past(active) || ((2'(perf_issue) + 2'(perf_stall) + 2'(perf_lost)) == 2'd1));

  perf_idle_check : assert property (@(posedge core_clk) disable iff (!checks_armed || core_rst_n !== 1'b1)
    $past(active) || !(perf_issue | perf_stall | perf_lost));

  stall_check : assert property (@(posedge core_clk) disable iff (!checks_armed || core_rst_n !== 1'b1)
    !(active & stall_q) || lines_blocked);

  for (genvar b = 0; b < 4; b++) begin : g_check
    lookup_check : assert property (@(posedge core_clk) disable iff (!checks_armed || core_rst_n !== 1'b1)
      !(head_valid_q | flush_run_q) ||
        (head_busy_q[b] == busy_q[b][flush_run_q ? flush_block_q[b] : head_q.block]));

    slot_check : assert property (@(posedge core_clk) disable iff (!checks_armed || core_rst_n !== 1'b1)
      !slot_valid_q[b] || (slot_busy_q[b] == busy_q[b][slot_block_q[b]]));
  end
`endif

endmodule
