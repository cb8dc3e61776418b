// Drain engine of one slice: reads requested lines out of its four list macros into beat slots.
module drain_engine (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // SLICE REQUESTS AND FREE NOTICES
  input  logic [3:0]   dq_valid,
  input  logic [19:0]  dq_block,
  input  logic [3:0]   dq_flush,
  output logic [3:0]   da_valid,
  output logic [19:0]  da_block,

  // LIST MACRO READ PORTS
  output logic [3:0]   read_enable,
  output logic [23:0]  read_row,
  input  logic [255:0] read_data,

  // BEAT GROUPS TO THE WRITER
  output logic         group_valid,
  output logic [4:0]   group_block,
  output logic [3:0]   group_mask,
  output logic [3:0]   group_flush,
  input  logic         group_grant,
  output logic [127:0] beat_data,
  input  logic         beat_pop,
  output logic         drain_empty
);

  localparam int MACROS = 4;
  localparam int BLOCKS = 32;

  // LINE REQUESTS
  logic [BLOCKS-1:0] pending_q [MACROS];
  logic [BLOCKS-1:0] flush_q   [MACROS];           // a flush line, written at the current offset

  // READ PIPELINE
  logic [MACROS-1:0] read_first_q;                 // row 0 on the read port
  logic [MACROS-1:0] read_second_q;                // row 1 on the read port, row 0 on the data
  logic [MACROS-1:0] read_last_q;                  // row 1 on the data

  // BEAT SLOTS
  logic [MACROS-1:0] slot_taken_q;                 // from the read start until the group has gone
  logic [MACROS-1:0] slot_valid_q;                 // both rows captured
  logic [MACROS-1:0] slot_flush_q;
  logic [4:0]        slot_block_q [MACROS];
  logic [127:0]      slot_beat    [MACROS];
  logic [MACROS-1:0] slot_low_clk;
  logic [MACROS-1:0] slot_high_clk;

  // GROUPS
  logic              group_valid_q;
  logic [4:0]        group_block_q;
  logic [MACROS-1:0] group_mask_q;
  logic [MACROS-1:0] group_flush_q;
  logic [MACROS-1:0] active_q;                     // granted group
  logic [MACROS-1:0] sent_q;                       // its beats already taken

  logic [BLOCKS-1:0] block_request;
  logic [BLOCKS-1:0] block_pick;
  logic [4:0]        pick_start_block;
  logic [MACROS-1:0] pick_start;
  logic [MACROS-1:0] pick_flush;
  logic [MACROS-1:0] start;                        // registered choice, applied this cycle
  logic [4:0]        start_block;
  logic [BLOCKS-1:0] start_pick;
  logic [MACROS-1:0] start_flush;
  logic [MACROS-1:0] ready_slots;
  logic [MACROS-1:0] slot_pick;
  logic              group_form;
  logic [4:0]        pick_block;
  logic [MACROS-1:0] pick_mask;
  logic [MACROS-1:0] remaining;
  logic [MACROS-1:0] head;
  logic              last_beat;
  logic              any_pending;
  logic              drain_empty_q;

  // BLOCK CHOICE
  // One block is chosen per cycle over every macro whose slot is free, so the
  // lines of a block that fill together are read together and leave as one
  // group. The choice is registered and applied a cycle later, and the macros
  // it starts are left out of the next choice.
  always_comb begin
    block_request = '0;
    for (int b = 0; b < MACROS; b++) begin
      if (!slot_taken_q[b] && !start[b])
        block_request = block_request | pending_q[b];
    end
  end

  round_robin #(
    .WIDTH (BLOCKS)
  ) u_block_pick (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .request (block_request),
    .advance (|block_request),
    .pick    (block_pick)
  );

  always_comb begin
    pick_start_block = '0;
    for (int i = 0; i < BLOCKS; i++) begin
      if (block_pick[i])
        pick_start_block = pick_start_block | 5'(i);
    end
  end

  always_comb begin
    for (int b = 0; b < MACROS; b++) begin
      pick_start[b] = !slot_taken_q[b] && !start[b] && |(pending_q[b] & block_pick);
      pick_flush[b] = |(flush_q[b] & block_pick);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      start <= '0;
    else
      start <= pick_start;
  end

  always_ff @(posedge core_clk) begin
    start_block <= pick_start_block;
    start_pick  <= block_pick;
    start_flush <= pick_flush;
  end

  // REQUEST TABLE
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < MACROS; b++) begin
      if (!core_rst_n) begin
        pending_q[b] <= '0;
      end else begin
        for (int i = 0; i < BLOCKS; i++) begin
          if (dq_valid[b] && dq_block[5*b +: 5] == 5'(i))
            pending_q[b][i] <= 1'b1;
          else if (start[b] && start_pick[i])
            pending_q[b][i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < MACROS; b++) begin
      for (int i = 0; i < BLOCKS; i++) begin
        if (dq_valid[b] && dq_block[5*b +: 5] == 5'(i))
          flush_q[b][i] <= dq_flush[b];
      end
    end
  end

  // READ SEQUENCE
  // Row 1 is read in the cycle right after row 0. The slice may write row 0
  // again from the cycle after the free notice, and it reaches row 1 only two
  // entries later, so neither read meets a write of the same row. The free
  // notice goes out with the read of row 0.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_first_q  <= '0;
      read_second_q <= '0;
      read_last_q   <= '0;
    end else begin
      read_first_q  <= start;
      read_second_q <= read_first_q;
      read_last_q   <= read_second_q;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < MACROS; b++) begin
      if (start[b]) begin
        slot_block_q[b] <= start_block;
        slot_flush_q[b] <= start_flush[b];
      end
    end
  end

  // BEAT CAPTURE
  for (genvar b = 0; b < MACROS; b++) begin : g_slot
    clock_gate u_low_gate (
      .clk_in      (core_clk),
      .enable      (read_second_q[b]),
      .test_enable (scan_en),
      .clk_out     (slot_low_clk[b])
    );

    clock_gate u_high_gate (
      .clk_in      (core_clk),
      .enable      (read_last_q[b]),
      .test_enable (scan_en),
      .clk_out     (slot_high_clk[b])
    );

    logic [63:0] row0_q;
    logic [63:0] row1_q;

    always_ff @(posedge slot_low_clk[b]) begin
      row0_q <= read_data[64*b +: 64];
    end

    always_ff @(posedge slot_high_clk[b]) begin
      row1_q <= read_data[64*b +: 64];
    end

    assign slot_beat[b] = {row1_q, row0_q};
  end

  // GROUP PROPOSAL
  // A proposal holds until the writer grants it, and then every slot of the
  // group stays taken until its last beat has gone, so the macros come free
  // together and the next block is again read as one group.
  assign ready_slots = group_valid_q ? '0 : (slot_valid_q & ~active_q);
  assign group_form  = |ready_slots;

  round_robin #(
    .WIDTH (MACROS)
  ) u_slot_pick (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .request (ready_slots),
    .advance (group_form),
    .pick    (slot_pick)
  );

  always_comb begin
    pick_block = '0;
    for (int b = 0; b < MACROS; b++) begin
      if (slot_pick[b])
        pick_block = pick_block | slot_block_q[b];
    end
    for (int b = 0; b < MACROS; b++)
      pick_mask[b] = ready_slots[b] && slot_block_q[b] == pick_block;
  end

  // BEAT STREAM
  assign remaining = active_q & ~sent_q;
  assign head      = remaining & ~(remaining - 4'd1);
  assign last_beat = remaining == head;

  always_comb begin
    beat_data = '0;
    for (int b = 0; b < MACROS; b++) begin
      if (head[b])
        beat_data = beat_data | slot_beat[b];
    end
  end

  // SLOT AND GROUP STATE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_taken_q  <= '0;
      slot_valid_q  <= '0;
      group_valid_q <= 1'b0;
      active_q      <= '0;
      sent_q        <= '0;
    end else begin
      if (beat_pop && last_beat) begin
        slot_taken_q <= (slot_taken_q & ~active_q) | start;
        slot_valid_q <= (slot_valid_q & ~active_q) | read_last_q;
        active_q     <= '0;
        sent_q       <= '0;
      end else begin
        slot_taken_q <= slot_taken_q | start;
        slot_valid_q <= slot_valid_q | read_last_q;
        if (beat_pop)
          sent_q <= sent_q | head;
        else if (group_grant) begin
          active_q <= group_mask_q;
          sent_q   <= '0;
        end
      end

      if (group_grant)
        group_valid_q <= 1'b0;
      else if (group_form)
        group_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (group_form) begin
      group_block_q <= pick_block;
      group_mask_q  <= pick_mask;
      group_flush_q <= pick_mask & slot_flush_q;
    end
  end

  // OUTPUTS
  always_comb begin
    any_pending = 1'b0;
    for (int b = 0; b < MACROS; b++)
      any_pending = any_pending | (|pending_q[b]);
  end

  // The writer sits across the list band, so the flag leaves from a register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      drain_empty_q <= 1'b0;
    else
      drain_empty_q <= !any_pending && !(|slot_taken_q) && !(|dq_valid);
  end

  assign drain_empty = drain_empty_q;

  assign group_valid = group_valid_q;
  assign group_block = group_block_q;
  assign group_mask  = group_mask_q;
  assign group_flush = group_flush_q;
  assign da_valid    = read_first_q;
  assign read_enable = read_first_q | read_second_q;

  for (genvar b = 0; b < MACROS; b++) begin : g_ports
    assign da_block[5*b +: 5] = slot_block_q[b];
    assign read_row[6*b +: 6] = {slot_block_q[b], read_second_q[b]};
  end

endmodule
