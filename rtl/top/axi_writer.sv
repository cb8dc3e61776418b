// AXI writer: grants beat groups of the eight drain engines, addresses them from the offset table, and writes them.
module axi_writer (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           fabric_rst_n,     // clears the AXI state that survives a core reset, straight from its synchronizer
  input  logic           scan_en,

  // CONFIGURATION
  input  logic [39:4]    list_base,
  input  logic [4:0]     stride_log2,

  // DRAIN ENGINES
  input  logic [7:0]     group_valid,
  input  logic [39:0]    group_block,
  input  logic [31:0]    group_mask,
  input  logic [31:0]    group_flush,
  output logic [7:0]     group_grant,
  input  logic [1023:0]  beat_data,
  output logic [7:0]     beat_pop,
  input  logic [7:0]     drain_empty,

  // STATUS AND CONTROL
  output logic           overflow,
  output logic           axi_error,
  output logic           stale_b,
  output logic           beat_done,
  output logic           drain_idle,
  input  logic           clear_start,
  output logic           clear_busy,

  // AXI4 WRITE MASTER
  output logic           axi_awvalid,
  input  logic           axi_awready,
  output logic [39:0]    axi_awaddr,
  output logic           axi_awid,
  output logic [7:0]     axi_awlen,
  output logic [2:0]     axi_awsize,
  output logic [1:0]     axi_awburst,
  output logic           axi_wvalid,
  input  logic           axi_wready,
  output logic [127:0]   axi_wdata,
  output logic [15:0]    axi_wstrb,
  output logic           axi_wlast,
  input  logic           axi_bvalid,
  output logic           axi_bready,
  input  logic           axi_bid,
  input  logic [1:0]     axi_bresp
);

  localparam int SLICES     = 8;
  localparam int JOB_DEPTH  = 3;
  localparam int BEAT_DEPTH = 3;

  // CONFIGURATION REGISTERS
  logic [39:4]  base_q;
  logic [4:0]   shift_q;                 // STRIDE_LOG2 - 4, region size in beats as a power of two
  logic [25:0]  shift_bit_q;             // 1 << shift_q
  logic [15:0]  last_q;                  // region's last beat

  // GRANT AND OFFSET READ
  logic [SLICES-1:0] offer_valid_q;      // drain proposals, registered at the writer
  logic [39:0]       offer_block_q;
  logic [31:0]       offer_mask_q;
  logic [31:0]       offer_flush_q;
  logic [SLICES-1:0] eligible;
  logic [SLICES-1:0] slice_pick;
  logic              grant_allowed;
  logic              grant_fire;
  logic [2:0]        pick_slice;
  logic [SLICES-1:0] slice_busy_q;       // granted, beats not all taken
  logic [SLICES-1:0] grant_q;
  logic              read_valid_q;
  logic [2:0]        read_slice_q;
  logic [4:0]        read_block_q;
  logic [3:0]        read_mask_q;
  logic [3:0]        read_flush_q;
  logic [7:0]        read_row;
  logic [9:0]        read_bin;
  logic [25:0]       read_region;

  // OFFSET UPDATE
  logic              update_valid_q;
  logic [SLICES-1:0] update_slice_q;
  logic [7:0]        update_row_q;
  logic [3:0]        update_mask_q;
  logic [3:0]        update_flush_q;
  logic [25:0]       update_region_q;
  logic [63:0]       offset_read;
  logic [15:0]       old_offset [4];
  logic [15:0]       new_offset [4];
  logic [3:0]        dropped;
  logic [3:0]        bumped;

  // OFFSET TABLE PORT
  logic              table_enable;
  logic              table_write;
  logic [7:0]        table_row;
  logic [63:0]       table_data;
  logic              clear_busy_q;
  logic [7:0]        clear_row_q;
  logic              clear_write;

  // JOB QUEUE
  logic [SLICES-1:0] job_slice_q     [JOB_DEPTH];
  logic [3:0]        job_remaining_q [JOB_DEPTH];
  logic [3:0]        job_send_q      [JOB_DEPTH];
  logic [25:0]       job_region_q    [JOB_DEPTH];
  logic [15:0]       job_offset_q    [JOB_DEPTH][4];
  logic [1:0]        job_read_q;
  logic [1:0]        job_write_q;
  logic [1:0]        job_count_q;
  logic              job_push;
  logic              job_pop;

  // BEAT SELECTION
  logic [SLICES-1:0] head_slice;
  logic [3:0]        head_remaining;
  logic [3:0]        head_send;
  logic [25:0]       head_region;
  logic [3:0]        head_bit;
  logic              head_write;
  logic [15:0]       head_offset;
  logic [25:0]       beat_low;
  logic [39:4]       beat_address;
  logic              beat_room;
  logic              take;

  // BEAT FETCH
  logic [SLICES-1:0] pop_q;              // to the drain engines
  logic [SLICES-1:0] select_q;           // beat multiplexer, kept apart from pop_q
  logic              fetch_write_q;
  logic [39:4]       fetch_address_q;
  logic [127:0]      fetch_word;

  // BEAT QUEUE
  logic [39:4]       queue_address [BEAT_DEPTH];
  logic [127:0]      queue_data    [BEAT_DEPTH];
  logic [BEAT_DEPTH-1:0] queue_clk;
  logic [1:0]        queue_write_q;
  logic [1:0]        queue_read_q;
  logic [1:0]        queue_count_q;

  // AXI PAIR
  logic              pair_free;
  logic              pair_whole;         // both halves taken at this edge
  logic              split_fire;         // the later half taken at this edge, the other before it
  logic              split_q;            // split_fire at the last edge
  logic              pair_allowed;
  logic              pair_load;
  logic              pair_clk;
  logic              aw_fire;
  logic              awvalid_q;
  logic              wvalid_q;
  logic              awid_q;
  logic [39:4]       awaddr_q;
  logic [127:0]      wdata_q;

  // RESPONSES AND EPOCH
  logic              bready_q;
  logic              epoch_q;
  logic              reset_seen_q;       // core reset was asserted last cycle
  logic              drain_old_q;        // writes from before a core reset still unanswered
  logic [7:0]        outstanding_q;
  logic              b_fire;
  logic              b_counted;          // answers a write that the count holds
  logic              b_stale;
  logic              w_fire;
  logic [1:0]        aw_window_q;        // AW handshakes at the last two edges before a fabric reset
  logic [1:0]        w_window_q;         // W handshakes at the same edges
  logic [1:0]        b_window_q;         // responses of the current epoch at the same edges
  logic              last_awid_q;        // AWID of the last AW handshake
  logic              window_id_q;        // AWID of the writes taken at edges 1 and 2
  logic [1:0]        window_left_q;      // writes taken at edges 1 and 2 of a fabric reset, not yet answered
  logic              window_answer;      // a response to one of them
  logic              aw_gone;            // the pair's AW was taken before edge 1 of a fabric reset
  logic              w_gone;             // the pair's W was taken before edge 1
  logic [1:0]        window_writes;
  logic [1:0]        window_answers;
  logic [7:0]        kept_writes;        // count carried through a fabric reset alone

  // DRAIN STATUS
  logic [SLICES-1:0] drain_empty_q;
  logic              writer_idle;
  logic              drain_idle_q;

  // PULSES
  logic              overflow_q;
  logic              axi_error_q;
  logic              stale_b_q;
  logic              beat_done_q;

  // CONFIGURATION
  always_ff @(posedge core_clk) begin
    base_q      <= list_base;
    shift_q     <= stride_log2 - 5'd4;
    shift_bit_q <= 26'd1 << (stride_log2 - 5'd4);
    last_q      <= 16'((17'd1 << (stride_log2 - 5'd4)) - 17'd1);
  end

  // GRANT
  // Proposals cross the list band, so they are registered here first. A
  // slice's proposal is cleared two cycles after its grant, and the slice is
  // held busy for longer than that, so a stale copy is never granted.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      offer_valid_q <= '0;
    else
      offer_valid_q <= group_valid;
  end

  always_ff @(posedge core_clk) begin
    offer_block_q <= group_block;
    offer_mask_q  <= group_mask;
    offer_flush_q <= group_flush;
  end

  // One grant every two cycles, because the offset table has one port and a
  // grant takes a read slot and then a write slot. A slice is granted again
  // only after every beat of its last group has been taken.
  assign grant_allowed = core_rst_n && !clear_busy_q && !read_valid_q &&
                         (3'(update_valid_q) + 3'(job_count_q)) < 3'(JOB_DEPTH);
  assign eligible      = grant_allowed ? (offer_valid_q & ~slice_busy_q) : '0;
  assign grant_fire    = |eligible;

  round_robin #(
    .WIDTH (SLICES)
  ) u_slice_pick (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .request (eligible),
    .advance (grant_fire),
    .pick    (slice_pick)
  );

  always_comb begin
    pick_slice = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (slice_pick[s])
        pick_slice = pick_slice | 3'(s);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid_q <= 1'b0;
      grant_q      <= '0;
    end else begin
      read_valid_q <= grant_fire;
      grant_q      <= slice_pick & {SLICES{grant_fire}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (grant_fire) begin
      read_slice_q <= pick_slice;
      read_block_q <= offer_block_q[5*pick_slice +: 5];
      read_mask_q  <= offer_mask_q[4*pick_slice +: 4];
      read_flush_q <= offer_flush_q[4*pick_slice +: 4];
    end
  end

  // Global block {ky, kx} and its first bin {ky, 0, kx, 0}
  assign read_row    = {read_block_q[4:2], read_slice_q[2], read_block_q[1:0], read_slice_q[1:0]};
  assign read_bin    = {read_row[7:4], 1'b0, read_row[3:0], 1'b0};
  assign read_region = 26'(read_bin) << shift_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      update_valid_q <= 1'b0;
    else
      update_valid_q <= read_valid_q;
  end

  always_ff @(posedge core_clk) begin
    if (read_valid_q) begin
      update_slice_q  <= SLICES'(1) << read_slice_q;
      update_row_q    <= read_row;
      update_mask_q   <= read_mask_q;
      update_flush_q  <= read_flush_q;
      update_region_q <= read_region;
    end
  end

  // OFFSET UPDATE
  // A full line at the region's last beat is dropped, because that beat is
  // kept for the flush line. A flush line is written at the current offset.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      old_offset[b] = offset_read[16*b +: 16];
      dropped[b]    = update_mask_q[b] && !update_flush_q[b] && old_offset[b] == last_q;
      bumped[b]     = update_mask_q[b] && !update_flush_q[b] && old_offset[b] != last_q;
      new_offset[b] = old_offset[b] + 16'(bumped[b]);
    end
  end

  // OFFSET TABLE PORT
  // Grants are two cycles apart, so each write lands before the next read and
  // no forwarding is needed. The clear takes the port in cycles without a grant.
  assign clear_write  = clear_busy_q && !read_valid_q && !update_valid_q;
  assign table_enable = update_valid_q || read_valid_q || clear_write;
  assign table_write  = update_valid_q || clear_write;

  always_comb begin
    if (update_valid_q) begin
      table_row  = update_row_q;
      table_data = {new_offset[3], new_offset[2], new_offset[1], new_offset[0]};
    end else if (read_valid_q) begin
      table_row  = read_row;
      table_data = '0;
    end else begin
      table_row  = clear_row_q;
      table_data = '0;
    end
  end

  offset_ram u_offsets (
    .clk          (core_clk),
    .enable       (table_enable),
    .write_enable (table_write),
    .row          (table_row),
    .write_data   (table_data),
    .read_data    (offset_read)
  );

  // TABLE CLEAR
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_busy_q <= 1'b0;
      clear_row_q  <= '0;
    end else if (!clear_busy_q) begin
      if (clear_start) begin
        clear_busy_q <= 1'b1;
        clear_row_q  <= '0;
      end
    end else if (clear_write) begin
      clear_row_q <= clear_row_q + 8'd1;
      if (clear_row_q == 8'd255)
        clear_busy_q <= 1'b0;
    end
  end

  // JOB QUEUE
  assign job_push = update_valid_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      job_read_q  <= '0;
      job_write_q <= '0;
      job_count_q <= '0;
    end else begin
      if (job_push)
        job_write_q <= (job_write_q == 2'(JOB_DEPTH - 1)) ? 2'd0 : job_write_q + 2'd1;
      if (job_pop)
        job_read_q <= (job_read_q == 2'(JOB_DEPTH - 1)) ? 2'd0 : job_read_q + 2'd1;
      job_count_q <= job_count_q + 2'(job_push) - 2'(job_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < JOB_DEPTH; j++) begin
      if (job_push && job_write_q == 2'(j)) begin
        job_slice_q[j]     <= update_slice_q;
        job_remaining_q[j] <= update_mask_q;
        job_send_q[j]      <= update_mask_q & ~dropped;
        job_region_q[j]    <= update_region_q;
        for (int b = 0; b < 4; b++)
          job_offset_q[j][b] <= old_offset[b];
      end else if (take && job_read_q == 2'(j)) begin
        job_remaining_q[j] <= job_remaining_q[j] & ~head_bit;
      end
    end
  end

  // BEAT SELECTION
  // The head job's beats go out lowest bin first, the order in which the
  // drain engine presents them. A dropped beat is taken without a write.
  always_comb begin
    head_slice     = '0;
    head_remaining = '0;
    head_send      = '0;
    head_region    = '0;
    for (int j = 0; j < JOB_DEPTH; j++) begin
      if (job_read_q == 2'(j)) begin
        head_slice     = job_slice_q[j];
        head_remaining = job_remaining_q[j];
        head_send      = job_send_q[j];
        head_region    = job_region_q[j];
      end
    end
  end

  // A beat is taken only when the queue has room for it and for the beat
  // still in flight, so READY never reaches the drains or the job queue.
  assign beat_room  = (3'(queue_count_q) + 3'(fetch_write_q)) < 3'(BEAT_DEPTH);
  assign head_bit   = head_remaining & ~(head_remaining - 4'd1);
  assign head_write = |(head_bit & head_send);
  assign take       = core_rst_n && job_count_q != 2'd0 && (beat_room || !head_write);
  assign job_pop    = take && head_remaining == head_bit;

  always_comb begin
    head_offset = '0;
    for (int j = 0; j < JOB_DEPTH; j++) begin
      for (int b = 0; b < 4; b++) begin
        if (job_read_q == 2'(j) && head_bit[b])
          head_offset = head_offset | job_offset_q[j][b];
      end
    end
  end

  // Bin bit 0 is the block's column bit and bin bit 5 its row bit. The offset
  // stays below 1 << shift, so it fills the low bits without a carry.
  always_comb begin
    beat_low = head_region | 26'(head_offset);
    if (head_bit[1] || head_bit[3])
      beat_low = beat_low | shift_bit_q;
    if (head_bit[2] || head_bit[3])
      beat_low = beat_low | (shift_bit_q << 5);
  end

  assign beat_address = base_q + 36'(beat_low);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      slice_busy_q <= '0;
    else
      slice_busy_q <= (slice_busy_q & ~(head_slice & {SLICES{job_pop}})) | (slice_pick & {SLICES{grant_fire}});
  end

  // BEAT FETCH
  // The pop and the multiplexer select leave from registers. A drain sees
  // the pop a cycle after the take, and its head beat, which its own
  // registers select, lands in the queue at the end of that cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pop_q         <= '0;
      select_q      <= '0;
      fetch_write_q <= 1'b0;
    end else begin
      pop_q         <= head_slice & {SLICES{take}};
      select_q      <= head_slice & {SLICES{take && head_write}};
      fetch_write_q <= take && head_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take && head_write)
      fetch_address_q <= beat_address;
  end

  // The selected drain's beat joins a chain that runs east along the north
  // band, one link per slice beside its drain (specification, Floorplan). Each
  // link is a kept net, so that synthesis builds one stage per slice and does
  // not fold the eight drains' slot registers into one tree, which the placer
  // then gathered in the middle of the band.
  (* keep *) logic [SLICES-1:0][127:0] beat_chain;

  for (genvar s = 0; s < SLICES; s++) begin : g_chain
    if (s == 0) begin : g_first
      assign beat_chain[s] = {128{select_q[s]}} & beat_data[128*s +: 128];
    end else begin : g_next
      assign beat_chain[s] = beat_chain[s-1] | ({128{select_q[s]}} & beat_data[128*s +: 128]);
    end
  end

  assign fetch_word = beat_chain[SLICES-1];

  // BEAT QUEUE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_write_q <= '0;
      queue_read_q  <= '0;
      queue_count_q <= '0;
    end else begin
      if (fetch_write_q)
        queue_write_q <= (queue_write_q == 2'(BEAT_DEPTH - 1)) ? 2'd0 : queue_write_q + 2'd1;
      if (pair_load)
        queue_read_q <= (queue_read_q == 2'(BEAT_DEPTH - 1)) ? 2'd0 : queue_read_q + 2'd1;
      queue_count_q <= queue_count_q + 2'(fetch_write_q) - 2'(pair_load);
    end
  end

  for (genvar q = 0; q < BEAT_DEPTH; q++) begin : g_queue
    clock_gate u_queue_gate (
      .clk_in      (core_clk),
      .enable      (fetch_write_q && queue_write_q == 2'(q)),
      .test_enable (scan_en),
      .clk_out     (queue_clk[q])
    );

    logic [39:4]  address_q;
    logic [127:0] data_q;

    always_ff @(posedge queue_clk[q]) begin
      address_q <= fetch_address_q;
      data_q    <= fetch_word;
    end

    assign queue_address[q] = address_q;
    assign queue_data[q]    = data_q;
  end

  // AXI PAIR
  // AW and W are loaded together from the beat queue and each VALID stays
  // high until its own handshake, through a core reset too. The fabric reset
  // masks both VALIDs, so a handshake counts only outside it.
  // After a pair whose halves were taken at different edges, the next pair
  // is loaded two cycles later. A fabric reset that falls between those edges
  // drops the earlier half, and the pair register must still hold it at edge
  // 3, while the next pair must not reach the fabric at edge 2 ahead of it.
  assign aw_fire      = awvalid_q && fabric_rst_n && axi_awready;
  assign w_fire       = wvalid_q && fabric_rst_n && axi_wready;
  assign pair_whole   = awvalid_q && wvalid_q && aw_fire && w_fire;
  assign split_fire   = (aw_fire && !wvalid_q) || (w_fire && !awvalid_q);
  assign pair_free    = !split_q && ((!awvalid_q && !wvalid_q) || pair_whole);
  assign pair_allowed = core_rst_n && fabric_rst_n && !drain_old_q && outstanding_q != 8'hff;
  assign pair_load    = pair_free && pair_allowed && queue_count_q != 2'd0;

  clock_gate u_pair_gate (
    .clk_in      (core_clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .clk_out     (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    awaddr_q <= queue_address[0];
    wdata_q  <= queue_data[0];
    for (int q = 1; q < BEAT_DEPTH; q++) begin
      if (queue_read_q == 2'(q)) begin
        awaddr_q <= queue_address[q];
        wdata_q  <= queue_data[q];
      end
    end
  end

  // A fabric reset with the core running holds the last pair, masked, and
  // offers it afterwards with AWID 0. The fabric drops with its reset a half
  // that it took before edge 1 and keeps one that it took at edge 1 or 2
  // (FABRIC RESET WINDOW below). So the pair is offered again without the
  // halves that the fabric keeps: whole if a half was taken before edge 1 and
  // the other not yet, and the dropped half alone if the other was taken at
  // edge 1 or 2. A pair with no half kept and none waiting is an older write
  // and is forgotten. With the core in reset too the pair is dropped.
  assign aw_gone = !awvalid_q && aw_window_q == 2'b00 && (wvalid_q || w_window_q != 2'b00);
  assign w_gone  = !wvalid_q && w_window_q == 2'b00 && (awvalid_q || aw_window_q != 2'b00);

  always_ff @(posedge core_clk) begin
    split_q <= split_fire;
  end

  always_ff @(posedge core_clk) begin
    if (!fabric_rst_n) begin
      awvalid_q <= core_rst_n && (awvalid_q || aw_gone);
      wvalid_q  <= core_rst_n && (wvalid_q || w_gone);
      awid_q    <= 1'b0;
    end else begin
      awvalid_q <= pair_load || (awvalid_q && !aw_fire);
      wvalid_q  <= pair_load || (wvalid_q && !w_fire);
      if (pair_load)
        awid_q <= epoch_q;
    end
  end

  // EPOCH AND OUTSTANDING WRITES
  // Only the fabric reset clears these. After a core reset no pair is loaded
  // until every older write is answered, so every response taken meanwhile
  // is stale, whatever its ID, and completes one of those writes. Otherwise
  // a response completes a write only if it is not stale: its BID is the
  // epoch's, or it answers a write that the fabric took at edge 1 or 2 of
  // its last reset, whose ID the reset did not restart. The fabric answers
  // one ID in order, so while such writes wait, the first responses with
  // their ID are theirs. The fabric reset forgets the writes in flight, so a
  // response may arrive while the count is zero. It answers no write that
  // the count holds, so it is stale and leaves the count at zero. So is a
  // response taken in the first cycle of a fabric reset, before BREADY falls.
  assign b_fire        = axi_bvalid && bready_q;
  assign window_answer = window_left_q != 2'd0 && axi_bid == window_id_q;
  assign b_stale       = !fabric_rst_n || drain_old_q || outstanding_q == '0 ||
                         !(axi_bid == epoch_q || window_answer);
  assign b_counted     = b_fire && outstanding_q != '0 && (drain_old_q || !b_stale);

  // FABRIC RESET WINDOW
  // The reset reaches the writer two edges after the pin, and VALID and
  // BREADY can still be high at those edges. A write that the fabric takes
  // there is later than the pin, so it stays in the count unless a response
  // at the same edges has answered it. The history holds through the reset.
  always_ff @(posedge core_clk) begin
    if (fabric_rst_n) begin
      aw_window_q <= {aw_window_q[0], aw_fire};
      w_window_q  <= {w_window_q[0], w_fire};
      b_window_q  <= {b_window_q[0], b_counted && !b_stale};
      if (aw_fire)
        last_awid_q <= awid_q;
    end
  end

  assign window_writes  = 2'(aw_window_q[0]) + 2'(aw_window_q[1]);
  assign window_answers = 2'(b_window_q[0]) + 2'(b_window_q[1]);

  always_comb begin
    kept_writes = 8'(awvalid_q || aw_gone);
    if (window_writes > window_answers)
      kept_writes = kept_writes + 8'(window_writes - window_answers);
    if (!core_rst_n)
      kept_writes = '0;
  end

  always_ff @(posedge core_clk) begin
    if (!fabric_rst_n) begin
      bready_q      <= 1'b0;
      epoch_q       <= 1'b0;
      reset_seen_q  <= 1'b1;
      drain_old_q   <= 1'b0;
      outstanding_q <= kept_writes;
      window_left_q <= (core_rst_n && window_writes > window_answers) ? window_writes - window_answers : 2'd0;
      window_id_q   <= last_awid_q;
    end else begin
      bready_q      <= core_rst_n;
      reset_seen_q  <= !core_rst_n;
      if (!core_rst_n && !reset_seen_q)
        epoch_q <= !epoch_q;
      drain_old_q   <= !core_rst_n || (drain_old_q && outstanding_q != '0);
      outstanding_q <= outstanding_q + 8'(pair_load) - 8'(b_counted);
      // A core reset makes them older writes, which the wait after it drains.
      if (!core_rst_n)
        window_left_q <= 2'd0;
      else if (b_counted && !b_stale && window_answer)
        window_left_q <= window_left_q - 2'd1;
    end
  end

  // STATUS PULSES
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow_q  <= 1'b0;
      axi_error_q <= 1'b0;
      stale_b_q   <= 1'b0;
      beat_done_q <= 1'b0;
    end else begin
      overflow_q  <= update_valid_q && |dropped;
      axi_error_q <= b_fire && !b_stale && axi_bresp != 2'b00;
      stale_b_q   <= b_fire && b_stale;
      beat_done_q <= w_fire && !drain_old_q;
    end
  end

  // DRAIN IDLE
  // The drains' empty flags are registered at each drain and again here, and
  // the result once more, so drain_idle lags the drains by three cycles. A
  // drain stays not empty until the pop of its last beat has reached it, and
  // the writer's own terms cover that beat from its take on.
  assign writer_idle = !read_valid_q && !update_valid_q && job_count_q == 2'd0 &&
                       !fetch_write_q && queue_count_q == 2'd0 &&
                       (drain_old_q || outstanding_q == '0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drain_empty_q <= '0;
      drain_idle_q  <= 1'b0;
    end else begin
      drain_empty_q <= drain_empty;
      drain_idle_q  <= (&drain_empty_q) && writer_idle;
    end
  end

  // OUTPUTS
  assign group_grant = grant_q;
  assign overflow    = overflow_q;
  assign axi_error   = axi_error_q;
  assign stale_b     = stale_b_q;
  assign beat_done   = beat_done_q;
  assign clear_busy  = clear_busy_q;
  assign beat_pop    = pop_q;
  assign drain_idle  = drain_idle_q;

  // The VALIDs are masked by the synchronized fabric reset, a gate behind
  // their flops, so that they are low from the third edge after the pin falls.
  assign axi_awvalid = awvalid_q && fabric_rst_n;
  assign axi_awaddr  = {awaddr_q, 4'h0};
  assign axi_awid    = awid_q;
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd4;
  assign axi_awburst = 2'b01;
  assign axi_wvalid  = wvalid_q && fabric_rst_n;
  assign axi_wdata   = wdata_q;
  assign axi_wstrb   = '1;
  assign axi_wlast   = 1'b1;
  assign axi_bready  = bready_q;

endmodule
