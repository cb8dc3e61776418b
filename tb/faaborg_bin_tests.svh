// Test sequences of faaborg_bin_tb, one task per run.

  // HELPERS
  function automatic logic [159:0] point_at(input longint x, input longint y, input longint half,
                                            input logic [3:0] pattern_select, input int id);
    return link_word(pattern_select, PTYPE_POINT, 28'(id), x, y, half, 0, 0, 0);
  endfunction

  // a small point in the middle of bin (bx, by)
  function automatic logic [159:0] point_in_bin(input int bx, input int by, input int id);
    return point_at(longint'(bx) * BIN + BIN / 2, longint'(by) * BIN + BIN / 2, PIXEL, 4'd0, id);
  endfunction

  function automatic logic [159:0] full_screen(input int id);
    return link_word(4'd0, PTYPE_TRIANGLE, 28'(id), 0, 0, 4095 * PIXEL, 0, 0, 4095 * PIXEL);
  endfunction

  task automatic send_random(input int count, input int size_px, inout int id);

    repeat (count) begin
      send(random_primitive(size_px, id));
      id++;
    end
  endtask

  task automatic read_counter(input logic [11:0] address, output logic [31:0] value);

    reg_read(address, value);
  endtask

  // WORKLOAD
  // The measured window uses triangles that lie beyond the target's lower right corner, so every
  // bin of their box is none and no line fills, and no edge with A <= 0 ends a row. A window
  // triangle has a box of 4x4 blocks, two blocks for each slice. Large ones ahead of it keep the
  // walkers busy until the FIFO is full. From then on each word that the link takes replaces one
  // that setup took, so the link's handshakes time the walkers exactly.
  function automatic logic [159:0] beyond_corner(input longint near_px, input int id);
    return link_word(4'd0, PTYPE_TRIANGLE, 28'(id), 4095 * PIXEL, near_px * PIXEL, near_px * PIXEL, 4095 * PIXEL,
                     4095 * PIXEL, 4095 * PIXEL);
  endfunction

  // a triangle beyond the lower right corner whose box starts at pixel (x, y)
  function automatic logic [159:0] beyond_corner_box(input longint x_px, input longint y_px, input int id);
    return link_word(4'd0, PTYPE_TRIANGLE, 28'(id), 4095 * PIXEL, y_px * PIXEL, x_px * PIXEL, 4095 * PIXEL,
                     4095 * PIXEL, 4095 * PIXEL);
  endfunction

  task automatic test_workload();
    int id;
    int first, last, window_blocks;
    longint first_cycle, end_cycle;
    logic [31:0] issued, stalled, lost, beats;
    real measured;
    prim_setup setup;

    id = 1;
    $display("FIGURE workload_start_ns %0d", $time);

    // sustained workload, AXI always ready
    start_case("workload");
    while (u_link.accepted.size() == pass_start)
      @(negedge core_clk);
    first_cycle = cycle;
    finish_case();
    end_cycle = u_axi.last_w_cycle;
    read_counter(REG_ISSUE_COUNT, issued);
    read_counter(REG_STALL_COUNT, stalled);
    read_counter(REG_LOST_COUNT, lost);
    read_counter(REG_BEAT_COUNT, beats);
    $display("FIGURE walker_lost_cycles %0d", lost);
    $display("FIGURE walker_stall_cycles %0d", stalled);
    $display("FIGURE bin_tests_per_active_cycle %.2f",
             issued + lost == 0 ? 0.0 : 32.0 * real'(issued) / real'(issued + lost));
    $display("FIGURE axi_beats_per_cycle %.3f", real'(beats) / real'(end_cycle - first_cycle + 1));
    if (lost != 0)
      fail($sformatf("walker_lost_cycles %0d in the sustained workload, must be 0", lost));

    // measured window
    setup = new();
    setup.build(beyond_corner(1540, 0), PATTERN_RESET, SCISSOR_RESET);
    window_blocks = 0;
    for (int s = 0; s < 8; s++)
      window_blocks += setup.walk(s);
    configure(SCISSOR_RESET, 10, 40'h00_4000_0000);
    set_patterns(model.pattern);
    clear_counters();
    start_pass();
    for (int i = 0; i < 30; i++)
      send(beyond_corner(5, id++));
    for (int i = 0; i < 500; i++)
      send(beyond_corner(1540, id++));
    wait_link_idle();
    last  = u_link.accepted.size() - 1;
    first = last;
    while (first > pass_start + 30 && u_link.accepted_cycle[first] - u_link.accepted_cycle[first - 1] <= 4)
      first--;
    first += 8;
    if (last - first < 100) begin
      fail($sformatf("measured window: only %0d handshakes with the FIFO full", last - first));
    end else begin
      measured = 4.0 * real'(window_blocks) * real'(last - first) /
                 real'(u_link.accepted_cycle[last] - u_link.accepted_cycle[first]);
      $display("measured window: %0d primitives of %0d blocks in %0d cycles", last - first, window_blocks,
               u_link.accepted_cycle[last] - u_link.accepted_cycle[first]);
      $display("FIGURE bin_tests_per_cycle %.2f", measured);
      $display("FIGURE bin_tests_per_cycle_measured %.2f", measured);
      if (measured < 32.0)
        fail($sformatf("measured window: %.2f bin tests per cycle, required 32", measured));
    end
    finish_pass("measured window");
    read_counter(REG_LOST_COUNT, lost);
    if (lost != 0)
      fail($sformatf("measured window: %0d lost cycles", lost));

    workload_corners(id);
    workload_held_lines(id);
    workload_flush_held(id);
    workload_one_slice(id);
    workload_lone_points(id);
    $display("FIGURE workload_end_ns %0d", $time);
  endtask

  // LONE POINTS
  // One point at a time on an idle unit with AXI always ready, each on all four bins of one block of
  // one slice. Three points sent to the block beforehand leave each of its lines one entry short, so
  // the lone point meets an empty list writer, completes all four lines and leaves in one group of
  // beats. Both its first list macro write and its first W handshake must come exactly at the
  // specified cycle after the link took it.
  localparam int LONE_POINT_WRITE_CYCLES = 19;   // faaborg-bin interface, Latency (list macro write)
  localparam int LONE_POINT_CYCLES       = 33;   // faaborg-bin interface, Latency

  task automatic workload_lone_points(inout int id);
    int lone_id [$];
    int written, taken, longest_written, longest_taken;
    configure(SCISSOR_RESET, 10, 40'h00_0B00_0000);
    axi_defaults();
    clear_counters();
    clear_status();
    start_pass();
    fakeregfile_64x64_events::first_write.delete();
    handshake_time.delete();
    beat_time.delete();
    fakeregfile_64x64_events::log_writes = 1;
    log_handshakes = 1;
    for (int n = 0; n < 16; n++) begin
      wait_link_idle();
      wait_core(100);
      repeat (3)
        send(block_point(n % 8, 5 * n % 32, id++));
      wait_link_idle();
      wait_core(100);
      lone_id.push_back(id);
      send(block_point(n % 8, 5 * n % 32, id++));
    end
    wait_link_idle();
    wait_core(100);
    fakeregfile_64x64_events::log_writes = 0;
    log_handshakes = 0;

    longest_written = 0;
    longest_taken   = 0;
    foreach (lone_id[i]) begin
      int point;
      point = lone_id[i];
      if (!handshake_time.exists(point) || !fakeregfile_64x64_events::first_write.exists(point) ||
          !beat_time.exists(point)) begin
        fail($sformatf("lone point %0d: no handshake, no entry written or no beat taken", point));
        continue;
      end
      written = int'((fakeregfile_64x64_events::first_write[point] - handshake_time[point]) / core_period_ns);
      taken   = int'((beat_time[point] - handshake_time[point]) / core_period_ns);
      if (written > longest_written)
        longest_written = written;
      if (taken > longest_taken)
        longest_taken = taken;
      if (written != LONE_POINT_WRITE_CYCLES)
        fail($sformatf("lone point %0d: first entry written %0d cycles after the link took it, expected exactly %0d",
                       point, written, LONE_POINT_WRITE_CYCLES));
      if (taken != LONE_POINT_CYCLES)
        fail($sformatf("lone point %0d: first beat taken %0d cycles after the link took it, expected exactly %0d",
                       point, taken, LONE_POINT_CYCLES));
    end
    $display("FIGURE lone_point_write_cycles %0d", longest_written);
    $display("FIGURE lone_point_cycles %0d", longest_taken);
    finish_pass("lone points");
  endtask

  // ONE SLICE FED ALONE
  // Block column 15 belongs to slices 3 and 7 only. Triangles beyond the target's lower right corner
  // alternate between a box of block (15,15), one block of slice 7, and a box of blocks (15,11) to
  // (15,15), three blocks of slice 7 and two of slice 3. Slice 7 then needs a packet every two
  // cycles on average, and two packets in two cycles after each short one, while the other slices
  // drop or idle. The window is timed by the link handshakes with the FIFO full, as in the workload
  // window, over an even number of words so that both kinds count equally.
  task automatic workload_one_slice(inout int id);
    logic [159:0] short_word, long_word;
    prim_setup    short_setup, long_setup;
    int           first, last, short_blocks, long_blocks, cycles;
    logic [31:0]  stalled, lost;
    real          blocks_per_cycle, measured;

    configure(SCISSOR_RESET, 10, 40'h00_4000_0000);
    set_patterns(model.pattern);
    short_word  = beyond_corner_box(1920, 1920, 0);
    long_word   = beyond_corner_box(1920, 1408, 0);
    short_setup = new();
    long_setup  = new();
    short_setup.build(short_word, model.pattern[0], SCISSOR_RESET);
    long_setup.build(long_word, model.pattern[0], SCISSOR_RESET);
    short_blocks = short_setup.walk(7);
    long_blocks  = long_setup.walk(7);
    if (short_blocks != 1 || long_blocks != 3)
      fail($sformatf("one slice: slice 7 walks %0d and %0d blocks, expected 1 and 3", short_blocks, long_blocks));
    for (int s = 0; s < 7; s++)
      if (short_setup.walk(s) != 0 || long_setup.walk(s) > 2)
        fail($sformatf("one slice: slice %0d walks %0d and %0d blocks", s, short_setup.walk(s), long_setup.walk(s)));

    clear_counters();
    clear_status();
    start_pass();
    for (int i = 0; i < 30; i++)
      send(beyond_corner(5, id++));
    for (int i = 0; i < 300; i++) begin
      send(beyond_corner_box(1920, 1920, id++));
      send(beyond_corner_box(1920, 1408, id++));
    end
    wait_link_idle();

    // window of close handshakes at the end, less its first words
    last  = u_link.accepted.size() - 1;
    first = last;
    while (first > pass_start + 30 && u_link.accepted_cycle[first] - u_link.accepted_cycle[first - 1] <= 4)
      first--;
    first += 8;
    if ((last - first) % 2 != 0)
      first++;
    cycles = int'(u_link.accepted_cycle[last] - u_link.accepted_cycle[first]);
    if (last - first < 100) begin
      fail($sformatf("one slice: only %0d handshakes with the FIFO full", last - first));
    end else begin
      blocks_per_cycle = real'(short_blocks + long_blocks) * real'(last - first) / 2.0 / real'(cycles);
      measured         = real'(NUM_SLICES * BINS_PER_CYCLE) * blocks_per_cycle;
      $display("one slice: %0d primitives, %0d blocks of slice 7, in %0d cycles", last - first,
               (short_blocks + long_blocks) * (last - first) / 2, cycles);
      $display("FIGURE one_slice_blocks_per_cycle %.3f", blocks_per_cycle);
      $display("FIGURE one_slice_bin_tests_per_cycle %.2f", measured);
      if (measured < 32.0)
        fail($sformatf("one slice: %.2f bin tests per cycle, required 32", measured));
    end
    finish_pass("one slice");
    read_counter(REG_STALL_COUNT, stalled);
    read_counter(REG_LOST_COUNT, lost);
    $display("FIGURE one_slice_stall_cycles %0d", stalled);
    if (lost != 0)
      fail($sformatf("one slice: %0d lost cycles", lost));
  endtask

  // BIN CORNERS
  // Points and triangles whose edges lie on, or a few units off, the bin corners decide full against
  // partial at E = 0 and take the step adders' carries through their high bits. Each shape is sent
  // in runs of four or eight, so that it lands in every packet buffer entry of a slice. The words
  // are built first and sent from one place, which keeps the simulator from unrolling the sends.
  task automatic workload_corners(inout int id);
    logic [159:0] words [$];
    configure(SCISSOR_RESET, 10, 40'h00_2000_0000);
    clear_counters();
    clear_status();
    start_pass();
    words.push_back(full_screen(id++));

    // squares with every edge on or near the bin corners
    for (int offset = -3; offset <= 3; offset++)
      for (int k = 0; k < 8; k++)
        words.push_back(point_at(longint'(2 + 3 * k) * BIN, longint'(3 + 2 * k + (offset + 3) % 2) * BIN,
                                 longint'(1 + k % 3) * BIN + offset, 4'd0, id++));

    // large triangles with vertices a few units off the bin corners
    for (int offset = -3; offset <= 3; offset++)
      for (int k = 0; k < 8; k++)
        words.push_back(link_word(4'(k), PTYPE_TRIANGLE, 28'(id++), -62 * BIN + offset, longint'(k) * BIN + offset,
                                  62 * BIN, longint'(8 + k) * BIN, longint'(5 + k) * BIN, 62 * BIN - offset));
    for (int offset = -3; offset <= 3; offset++)
      for (int k = 0; k < 8; k++)
        words.push_back(link_word(4'd0, PTYPE_TRIANGLE, 28'(id++), longint'(-40 - k) * BIN, -20 * BIN + offset,
                                  longint'(40 + 3 * k) * BIN + offset, longint'(-20 - k) * BIN,
                                  longint'(-40 - k) * BIN, longint'(60 + 2 * k) * BIN - offset));

    // squares whose left edge lies on a column of slice 0's bins, with the other edges half a bin clear
    for (int offset = -2; offset <= 2; offset++)
      for (int column = 0; column < 4; column++)
        for (int copy = 0; copy < 4; copy++)
          words.push_back(point_at(longint'(8 * column + 2) * BIN, longint'(4 * column + 5) * BIN + BIN / 2,
                                   2 * BIN + offset, 4'd0, id++));

    // near-vertical left edges that cross the right corner of slice 0's first block between two rows
    for (int shift = -3; shift <= 3; shift++)
      for (int column = 0; column < 6; column++)
        if (shift != 0)
          words.push_back(link_word(4'd0, PTYPE_TRIANGLE, 28'(id++),
                                    longint'(4 * column + 1) * BLOCK + 128 * shift, -20 * BIN,
                                    longint'(4 * column + 1) * BLOCK + 12 * BIN, 20 * BIN,
                                    longint'(4 * column + 1) * BLOCK - 128 * shift, 60 * BIN));

    // long diagonals through the bin corners with the third vertex far out
    for (int step = -2; step <= 2; step++) begin
      words.push_back(link_word(4'd0, PTYPE_TRIANGLE, 28'(id++), -60 * BIN, longint'(-60 + step) * BIN,
                                60 * BIN, longint'(60 + step) * BIN, -60 * BIN, 62 * BIN));
      words.push_back(link_word(4'd0, PTYPE_TRIANGLE, 28'(id++), 60 * BIN, longint'(60 + step) * BIN,
                                -60 * BIN, longint'(-60 + step) * BIN, 62 * BIN, -60 * BIN));
      words.push_back(link_word(4'd0, PTYPE_TRIANGLE, 28'(id++), longint'(-40 + step) * BIN, 62 * BIN,
                                longint'(20 + step) * BIN, -58 * BIN, 62 * BIN, 62 * BIN));
    end

    foreach (words[i])
      send(words[i]);
    finish_pass("bin corners");
  endtask

  // HELD LINES
  // With the drain held, every slice fills the lines of local blocks 4 and 5, which take its drain
  // slots, then those of blocks 0, 1 and 2, which stay busy. Fifth and sixth entries for their bins
  // must wait for their own lines, so one entry for a busy bin parks and the next one blocks.
  task automatic workload_held_lines(inout int id);
    int blocks [5];
    int order [$];
    logic [159:0] words [$];
    configure(SCISSOR_RESET, 10, 40'h00_0900_0000);
    clear_counters();
    clear_status();
    start_pass();
    u_axi.hold_aw = 1;
    u_axi.hold_w  = 1;
    blocks = '{4, 5, 0, 1, 2};
    for (int k = 0; k < 5; k++)
      for (int round = 0; round < 4; round++)
        order.push_back(k);
    for (int round = 0; round < 2; round++)
      for (int k = 2; k < 5; k++)
        order.push_back(k);
    foreach (order[i])
      for (int n = 0; n < 32; n++)
        words.push_back(point_in_bin(2 * (4 * (blocks[order[i]] % 4) + n / 4 % 4) + n % 2,
                                     2 * (2 * (blocks[order[i]] / 4) + n / 16) + n % 4 / 2, id++));
    foreach (words[i])
      send(words[i]);
    wait_core(1400);
    u_axi.hold_aw = 0;
    u_axi.hold_w  = 0;
    finish_pass("held lines");
  endtask

  // FLUSH AT A HELD LINE
  // With the drain held, every slice fills the lines of local blocks 4 and 5, which take its drain
  // slots, then those of block 28, which stay busy. FLUSH is written with the drain still held, so
  // each macro's flush reaches block 28 and waits there with a count of 0 until the drain is
  // released 300 cycles later. The flush line of block 28 must then be null in every position.
  task automatic workload_flush_held(inout int id);
    int blocks [3];
    configure(SCISSOR_RESET, 10, 40'h00_0A00_0000);
    clear_counters();
    clear_status();
    start_pass();
    u_axi.hold_aw = 1;
    u_axi.hold_w  = 1;
    blocks = '{4, 5, 28};
    foreach (blocks[k])
      for (int entry = 0; entry < 4; entry++)
        for (int s = 0; s < 8; s++)
          send(block_point(s, blocks[k], id++));
    wait_link_idle();
    fork
      finish_pass("flush at a held line");
      begin
        wait_flush_write();
        wait_core(300);
        u_axi.hold_aw = 0;
        u_axi.hold_w  = 0;
      end
    join
  endtask

  // RANDOM BACK-PRESSURE
  task automatic test_backpressure();
    int id;
    logic [31:0] values [16];
    id = 1;
    u_link.gap_percent     = seed % 2 ? 30 : 10;
    u_axi.aw_ready_percent = seed % 2 ? 60 : 35;
    u_axi.w_ready_percent  = seed % 2 ? 45 : 85;
    u_axi.b_delay_min      = 0;
    u_axi.b_delay_max      = seed % 2 ? 40 : 120;
    run_case("mixed");

    // own traffic, with one more word offered as FLUSH is written
    random_patterns(values);
    set_patterns(values);
    configure({8'd30, 8'd31, 8'd1, 8'd0}, 7 + int'(seed % 3), {8'hF0, 32'h0000_0100});
    clear_counters();
    clear_status();
    start_pass();
    send_random(220, 150, id);
    wait_link_idle();
    send(random_primitive(80, id));
    id++;
    finish_pass("backpressure own pass", 1, 0);

    // A lone word taken in the last cycle in which the link is ready before FLUSH belongs to the
    // pass. Every try launches FLUSH at the same phase of the two clocks and notes that cycle,
    // and the next try offers its word there, in a bin that already holds an entry.
    u_link.gap_percent     = 0;
    u_axi.aw_ready_percent = 100;
    u_axi.w_ready_percent  = 100;
    u_axi.b_delay_max      = 4;
    last_word_reached      = 0;
    ready_after            = 0;
    for (int attempt = 0; attempt < 4 && !last_word_reached; attempt++) begin
      for (int i = 0; i < 12; i++)
        send(point_in_bin(i, 20 + attempt, id++));
      wait_link_idle();
      flush_phase_aligned = 1;
      fork
        finish_pass($sformatf("last word before FLUSH, try %0d", attempt), 0, 0);
        offer_last_word(point_in_bin(5, 20 + attempt, id++));
      join
      flush_phase_aligned = 0;
    end
    if (!last_word_reached)
      fail("no try placed a word in the last ready cycle before FLUSH");
  endtask

  // LAST WORD BEFORE FLUSH
  bit     last_word_reached;
  longint ready_after;        // core cycles from the setup phase of FLUSH to the last ready cycle

  // Waits for the setup phase of the FLUSH write, offers the word for the cycle that the last try
  // measured, and measures again.
  task automatic offer_last_word(input logic [159:0] word);
    longint launch, last_ready;
    int taken;
    @(posedge apb_psel);
    launch = u_link.cycle;
    taken  = u_link.accepted.size();
    last_ready = 0;
    fork
      if (ready_after != 0) begin
        while (u_link.cycle < launch + ready_after - 1) begin
          @(posedge core_clk);
          #(0.05);
        end
        send(word);
      end
      for (int waited = 0; waited < 400; waited++) begin
        @(negedge core_clk);
        if (prim_ready)
          last_ready = u_link.cycle + 1;
      end
    join
    if (u_link.accepted.size() == taken + 1 && u_link.accepted_cycle[taken] == last_ready)
      last_word_reached = 1;
    ready_after = last_ready - launch;
  endtask

  // POWER-UP AND REGISTERS
  task automatic test_power_up();
    logic [31:0] data;
    logic [31:0] values [16];
    bit slverr;
    bit done;
    int id;
    logic [31:0] bad_strides [4];
    logic [11:0] bad_addresses [9];
    bad_strides   = '{32'd0, 32'd4, 32'd21, 32'd31};
    bad_addresses = '{12'h018, 12'h01C, 12'h03C, 12'h080, 12'h400, 12'hFFC, 12'h009, 12'h00A, 12'h043};

    // no write may appear until traffic
    wait_core(600);

    // reset values
    reg_expect(REG_CTRL, 32'h0, "CTRL reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS reset");
    reg_expect(REG_SCISSOR, SCISSOR_RESET, "SCISSOR reset");
    reg_expect(REG_STRIDE_LOG2, 32'd10, "STRIDE_LOG2 reset");
    reg_expect(REG_LIST_BASE_LO, 32'h0, "LIST_BASE_LO reset");
    reg_expect(REG_LIST_BASE_HI, 32'h0, "LIST_BASE_HI reset");
    for (int address = REG_PRIM_COUNT; address <= REG_STALE_B_COUNT; address += 4)
      reg_expect(12'(address), 32'h0, "counter reset");
    for (int i = 0; i < 16; i++)
      reg_expect(REG_PATTERN + 12'(4 * i), PATTERN_RESET, "PATTERN reset");

    // read and write, unlisted bits read 0
    reg_write(REG_SCISSOR, 32'hFFFF_FFFF);
    reg_expect(REG_SCISSOR, 32'h1F1F_1F1F, "SCISSOR all ones");
    reg_write(REG_SCISSOR, 32'h0A0B_0C0D);
    reg_expect(REG_SCISSOR, 32'h0A0B_0C0D, "SCISSOR");
    reg_write(REG_LIST_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_LIST_BASE_LO, 32'hFFFF_FFF0, "LIST_BASE_LO all ones");
    reg_write(REG_LIST_BASE_HI, 32'hFFFF_FFFF);
    reg_expect(REG_LIST_BASE_HI, 32'h0000_00FF, "LIST_BASE_HI all ones");
    reg_write(REG_STRIDE_LOG2, 32'd5);
    reg_expect(REG_STRIDE_LOG2, 32'd5, "STRIDE_LOG2 5");
    reg_write(REG_STRIDE_LOG2, 32'd20);
    reg_expect(REG_STRIDE_LOG2, 32'd20, "STRIDE_LOG2 20");
    foreach (values[i])
      values[i] = 32'h0101_0101 * (i + 1) ^ 32'h5A00_00A5;
    set_patterns(values);
    for (int i = 0; i < 16; i++)
      reg_expect(REG_PATTERN + 12'(4 * i), values[i], "PATTERN");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "CTRL reads 0");

    // refused strides change nothing
    foreach (bad_strides[i]) begin
      reg_write(REG_STRIDE_LOG2, bad_strides[i], 1);
      reg_expect(REG_STRIDE_LOG2, 32'd20, "STRIDE_LOG2 after a refused write");
    end

    // unmapped and unaligned addresses
    foreach (bad_addresses[i]) begin
      reg_write(bad_addresses[i], 32'hFFFF_FFFF, 1);
      reg_read(bad_addresses[i], data, 1);
      if (data != 0)
        fail($sformatf("read of unmapped 0x%03h returned 0x%08h, expected 0", bad_addresses[i], data));
    end
    reg_expect(REG_SCISSOR, 32'h0A0B_0C0D, "SCISSOR after unmapped writes");
    reg_expect(REG_PATTERN, values[0], "PATTERN 0 after unmapped writes");
    reg_expect(REG_PATTERN + 12'h004, values[1], "PATTERN 1 after an unaligned write");

    // read-only registers ignore writes without an error
    for (int address = REG_PRIM_COUNT; address <= REG_STALE_B_COUNT; address += 4) begin
      reg_write(12'(address), 32'hFFFF_FFFF, 0);
      reg_expect(12'(address), 32'h0, "read-only counter after a write");
    end
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0, "STATUS after writing ones");

    // restore and run an empty flush: every bin writes one null line
    model.reset_registers();
    configure(SCISSOR_RESET, 10, 40'h00_0010_0000);
    set_patterns(model.pattern);
    clear_counters();
    start_pass();
    writes_allowed = 1;
    reg_write(REG_CTRL, 32'h1);
    pass_end = u_link.accepted.size();
    reg_read(REG_STATUS, data);
    if (!data[STATUS_BUSY] || data[STATUS_DONE])
      fail($sformatf("STATUS 0x%08h during a flush, expected BUSY and not DONE", data));
    // a second FLUSH while BUSY is ignored
    reg_write(REG_CTRL, 32'h1, 0);
    flush_wait(done);
    model.flush();
    expected_image = model.image;
    compare_image("empty flush");
    reg_expect(REG_BEAT_COUNT, 32'd1024, "BEAT_COUNT of an empty flush");
    reg_expect(REG_STATUS, 32'h1, "STATUS after the empty flush");
    start_pass();
    pass_start = pass_end;

    // DONE: W1C, and a new FLUSH clears it too
    reg_write(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h0, "STATUS after DONE W1C");

    // a small pass, then CLEAR_COUNTERS
    id = 1;
    for (int i = 0; i < 12; i++) begin
      send(point_in_bin(i, 31 - i, id));
      id++;
    end
    send(full_screen(id));
    id++;
    send(link_word(4'd3, PTYPE_TRIANGLE, 28'(id), 100 * PIXEL, 100 * PIXEL, 300 * PIXEL, 900 * PIXEL, 700 * PIXEL, 150 * PIXEL));
    id++;
    finish_pass("power_up small pass");
    reg_expect(REG_STALE_B_COUNT, 32'h0, "STALE_B_COUNT");
    clear_counters();

    // power-up again in the middle of idle time: quiet until traffic, AWID 0 after
    pulse_resets(1, 1, 1, minimum_reset_ns());
    writes_allowed = 0;
    model.reset_registers();
    model.reset_state();
    model.clear_counters();
    beats_at_clear = u_axi.w_count;
    start_pass();
    pass_start = u_link.accepted.size();
    wait_init_done();
    wait_core(400);
    expect_awid = 0;
    check_awid = 1;
    send(point_in_bin(3, 3, 77));
    finish_pass("pass after a second power-up");
    check_awid = 0;

    // FLUSH during the offset-table clear after a core reset: BUSY at once, then an empty flush
    core_reset(minimum_reset_ns());
    #(40.0);
    writes_allowed = 1;
    reg_write(REG_CTRL, 32'h1);
    pass_end = u_link.accepted.size();
    reg_read(REG_STATUS, data);
    if (!data[STATUS_INIT])
      fail($sformatf("STATUS 0x%08h after FLUSH: the clear had ended, so FLUSH during INIT was not reached", data));
    if (!data[STATUS_BUSY] || data[STATUS_DONE])
      fail($sformatf("STATUS 0x%08h after FLUSH during INIT, expected BUSY and not DONE", data));
    flush_wait(done);
    model.flush();
    expected_image = model.image;
    compare_image("flush written during INIT");
    reg_expect(REG_STATUS, 32'h1, "STATUS after a flush written during INIT");
    start_pass();
    pass_start = pass_end;
  endtask

  // Waits for DONE of a flush that was already started.
  task automatic flush_wait(output bit done);
    logic [31:0] status;
    bit slverr;
    done = 0;
    for (int tries = 0; tries < 400; tries++) begin
      apb_transfer(0, REG_STATUS, '0, status, slverr);
      if (!slverr && status[STATUS_DONE]) begin
        done = 1;
        return;
      end
    end
    fail($sformatf("no DONE after FLUSH (STATUS 0x%08h)", status));
  endtask

  // AWID after a full reset
  bit   check_awid;
  logic expect_awid;

  always @(posedge core_clk)
    if (check_awid && axi_awvalid && axi_awready && axi_awid !== expect_awid)
      fail($sformatf("AWID %0d at 0x%010h, expected %0d", axi_awid, axi_awaddr, expect_awid));

  // DEGENERATE AND CLIPPED PRIMITIVES
  rng sliver_random;

  // a thin triangle between two random points, its third vertex near the middle
  function automatic logic [159:0] sliver(input logic [3:0] pattern_select, input int id);
    longint x0, y0, x1, y1, xm, ym;
    x0 = sliver_random.range(-100 * PIXEL, 2148 * PIXEL);
    y0 = sliver_random.range(-100 * PIXEL, 2148 * PIXEL);
    x1 = sliver_random.range(-100 * PIXEL, 2148 * PIXEL);
    y1 = sliver_random.range(-100 * PIXEL, 2148 * PIXEL);
    xm = ((x0 + x1) >>> 1) + sliver_random.range(-32 * PIXEL, 32 * PIXEL);
    ym = ((y0 + y1) >>> 1) + sliver_random.range(-32 * PIXEL, 32 * PIXEL);
    return link_word(pattern_select, PTYPE_TRIANGLE, 28'(id), x0, y0, x1, y1, xm, ym);
  endfunction

  task automatic test_degenerate();
    int id;
    logic [31:0] values [16];
    run_case("degenerate");

    // own directed list on every pattern
    random_patterns(values);
    values[0] = 32'hFF00_FF00;
    values[1] = 32'h0000_0000;
    values[2] = 32'hFFFF_FFFF;
    values[3] = 32'hEC14_EC14;
    set_patterns(values);
    configure(SCISSOR_RESET, 10, 40'h00_0800_0000);
    clear_counters();
    clear_status();
    start_pass();
    id = 1;
    for (int p = 0; p < 16; p++) begin
      logic [3:0] select;
      longint x, y;
      select = 4'(p);
      x = longint'(p % 4) * 512 * PIXEL + 37;
      y = longint'(p / 4) * 512 * PIXEL + 11;
      // zero-area triangles: horizontal, vertical, diagonal, coincident, ties on the major axis
      send(link_word(select, PTYPE_TRIANGLE, 28'(id++), x, y, x + 300 * PIXEL, y, x + 100 * PIXEL, y));
      send(link_word(select, PTYPE_TRIANGLE, 28'(id++), x, y, x, y + 200 * PIXEL, x, y + 90 * PIXEL));
      send(link_word(select, PTYPE_TRIANGLE, 28'(id++), x, y, x + 2 * BIN, y + 2 * BIN, x + BIN, y + BIN));
      send(link_word(select, PTYPE_TRIANGLE, 28'(id++), x + BIN, y, x + BIN, y, x + BIN, y));
      send(link_word(select, PTYPE_TRIANGLE, 28'(id++), x, y + BIN, x + 3 * BIN, y, x, y + BIN));
      send(link_word(select, PTYPE_TRIANGLE, 28'(id++), x + 2 * BIN, y, x, y + 2 * BIN, x + 2 * BIN, y));
      // both windings of one triangle, and one with edges on bin boundaries
      send(link_word(select, PTYPE_TRIANGLE, 28'(id++), x, y, x + 200 * PIXEL, y + 30 * PIXEL, x + 50 * PIXEL, y + 220 * PIXEL));
      send(link_word(select, PTYPE_TRIANGLE, 28'(id++), x, y, x + 50 * PIXEL, y + 220 * PIXEL, x + 200 * PIXEL, y + 30 * PIXEL));
      send(link_word(select, PTYPE_TRIANGLE, 28'(id++), 2 * BIN, 2 * BIN, 6 * BIN, 2 * BIN, 2 * BIN, 6 * BIN));
      // lines: x-major, y-major, equal extents, zero length, limits of the half-width
      send(link_word(select, PTYPE_LINE, 28'(id++), x, y, x + 400 * PIXEL, y + 90 * PIXEL, 3 * PIXEL, 0));
      send(link_word(select, PTYPE_LINE, 28'(id++), x, y, x - 70 * PIXEL, y + 333 * PIXEL, 17 * PIXEL, 0));
      send(link_word(select, PTYPE_LINE, 28'(id++), x, y, x + 150 * PIXEL, y + 150 * PIXEL, 0, 0));
      send(link_word(select, PTYPE_LINE, 28'(id++), x + 5, y + 5, x + 5, y + 5, 40 * PIXEL, 0));
      send(link_word(select, PTYPE_LINE, 28'(id++), x, y, x + 500 * PIXEL, y, 65535, 0));
      send(link_word(select, PTYPE_LINE, 28'(id++), x, y, x, y + 500 * PIXEL, 65536, 0));
      send(link_word(select, PTYPE_LINE, 28'(id++), x, y, x + 9 * PIXEL, y, -1, 0));
      // points: size 0 and the largest, on a bin corner, sizes out of range
      send(point_at(x, y, 0, select, id++));
      send(point_at(x + 40 * PIXEL, y + 40 * PIXEL, 65535, select, id++));
      send(point_at(4 * BIN, 4 * BIN, 7 * PIXEL, select, id++));
      send(point_at(x, y, 65536, select, id++));
      send(point_at(x, y, -300, select, id++));
      // reserved type, boxes off the target on every side
      send(link_word(select, 2'd3, 28'(id++), x, y, x + BIN, y, x, y + BIN));
      send(point_at(-3 * BIN, y, 10 * PIXEL, select, id++));
      send(point_at(x, 40 * BIN, 10 * PIXEL, select, id++));
      send(link_word(select, PTYPE_TRIANGLE, 28'(id++), 2100 * PIXEL, 0, 2400 * PIXEL, 100 * PIXEL, 2200 * PIXEL, 300 * PIXEL));
      send(link_word(select, PTYPE_TRIANGLE, 28'(id++), -20 * PIXEL, -20 * PIXEL, -1, -300 * PIXEL, -200 * PIXEL, -1));
    end

    // Zero-area triangles whose two outer vertices lie 30 units apart on the major axis, in
    // every vertex order. Pattern 3 samples between them, so a wrong S or T shows in the lists.
    for (int order = 0; order < 6; order++) begin
      int slot [3];
      longint along [3];
      slot[0] = order / 2;
      slot[1] = (slot[0] + 1 + order % 2) % 3;
      slot[2] = 3 - slot[0] - slot[1];
      for (int axis = 0; axis < 2; axis++) begin
        for (int high = 0; high < 2; high++) begin
          longint across, edge_at;
          longint vx [3];
          longint vy [3];
          edge_at = longint'(8 + 12 * high) * BIN;
          across  = longint'(5 + 4 * axis + 2 * order) * BIN + BIN / 3;
          if (high) begin
            along[slot[0]] = edge_at - 3 * BIN;
            along[slot[1]] = edge_at + 10;
            along[slot[2]] = edge_at + 40;
          end else begin
            along[slot[0]] = edge_at + 4 * BIN;
            along[slot[1]] = edge_at - 10;
            along[slot[2]] = edge_at - 40;
          end
          for (int v = 0; v < 3; v++) begin
            vx[v] = axis == 0 ? along[v] : across;
            vy[v] = axis == 0 ? across : along[v];
          end
          send(link_word(4'd3, PTYPE_TRIANGLE, 28'(id++), vx[0], vy[0], vx[1], vy[1], vx[2], vy[2]));
        end
      end
    end

    // long slivers across the target, whose edges pass close to the block corners of many rows
    sliver_random = new(29);
    for (int i = 0; i < 24; i++)
      send(sliver(4'(i % 3), id++));

    // coordinates at both ends of their range
    send(link_word(4'd5, PTYPE_TRIANGLE, 28'(id++), -(1 << 20), -(1 << 20), (1 << 20) - 1, -(1 << 20), -(1 << 20), (1 << 20) - 1));
    send(link_word(4'd6, PTYPE_TRIANGLE, 28'(id++), (1 << 20) - 1, (1 << 20) - 1, -(1 << 20), (1 << 20) - 1, (1 << 20) - 1, -(1 << 20)));
    send(link_word(4'd7, PTYPE_LINE, 28'(id++), -(1 << 20), 300 * PIXEL, (1 << 20) - 1, 1700 * PIXEL, 65535, 0));
    send(full_screen(id++));
    finish_pass("degenerate own list");
  endtask

  // OVERFLOW AND REGION LIMITS
  task automatic test_overflow();
    int id;
    run_case("exact_full");
    run_case("overflow_small");

    // refused strides change nothing
    reg_write(REG_STRIDE_LOG2, 32'd21, 1);
    reg_write(REG_STRIDE_LOG2, 32'd4, 1);
    reg_expect(REG_STRIDE_LOG2, 32'(model.stride), "STRIDE_LOG2 after refused writes");

    // stride 5: bin b gets b mod 11 entries, so a region of two beats overflows from 8 entries on
    clear_status();
    clear_counters();
    configure(SCISSOR_RESET, 5, 40'h00_0000_0000);
    start_pass();
    id = 1;
    for (int round = 0; round < 10; round++)
      for (int bin = 0; bin < 48; bin++)
        if (bin % 11 > round)
          send(point_in_bin(bin % 32, bin / 32 + 7, id++));
    finish_pass("stride 5 overflow");
    clear_status();

    // stride 20 with a base near the top of the address space
    configure(SCISSOR_RESET, 20, 40'hFF_C000_0000);
    clear_counters();
    start_pass();
    for (int i = 0; i < 40; i++)
      send(random_primitive(90, id++));
    finish_pass("stride 20");
  endtask

  // SCISSOR ON BIN BOUNDARIES
  task automatic test_scissor();
    int id;
    run_case("scissor_odd");

    // the triangle covers bins (0,0) and (1,0) of block (0,0), the scissor keeps only (1,0)
    configure({8'd31, 8'd31, 8'd0, 8'd1}, 10, 40'h00_0100_0000);
    set_patterns(model.pattern);
    clear_counters();
    clear_status();
    start_pass();
    id = 1;
    send(link_word(4'd0, PTYPE_TRIANGLE, 28'(id++), 8 * PIXEL, 8 * PIXEL, 120 * PIXEL, 8 * PIXEL, 8 * PIXEL, 40 * PIXEL));
    finish_pass("scissor x_min 1");

    // odd minima and even maxima, random traffic
    for (int pass = 0; pass < 2; pass++) begin
      logic [4:0] x_min, x_max, y_min, y_max;
      x_min = 5'(2 * random.range(0, 7) + 1);
      y_min = 5'(2 * random.range(0, 7) + 1);
      x_max = 5'(2 * random.range(8, 15));
      y_max = 5'(2 * random.range(8, 15));
      configure({3'b0, y_max, 3'b0, x_max, 3'b0, y_min, 3'b0, x_min}, 10, 40'h00_0100_0000);
      clear_counters();
      start_pass();
      for (int i = 0; i < 120; i++)
        send(random_primitive(200, id++));
      finish_pass($sformatf("scissor %0d..%0d x %0d..%0d", x_min, x_max, y_min, y_max));
    end
  endtask

  // R1: A FULL LINE AHEAD OF A LARGE PRIMITIVE
  task automatic test_r1();
    logic [31:0] lost;
    int id;
    int blocks [4];
    // the drain stays blocked for a while, so the line of bin (0,0) is busy when the large triangle arrives
    for (int hold = 0; hold < 3; hold++) begin
      u_axi.hold_aw = 1;
      u_axi.hold_w  = 1;
      fork
        run_case("r1_hol");
        begin
          wait_core(hold == 0 ? 0 : 300 * hold);
          u_axi.hold_aw = 0;
          u_axi.hold_w  = 0;
        end
      join
      read_counter(REG_LOST_COUNT, lost);
      if (lost != 0)
        fail($sformatf("r1_hol with the drain held %0d cycles: LOST_COUNT %0d, must be 0", 300 * hold, lost));
    end

    // With the drain held, every slice fills the lines of two blocks (local indices 4 and 5) that
    // take its drain slots, then those of blocks 1 and 2, which stay busy. A fifth entry for
    // each bin of blocks 1 and 2 must wait for its own line.
    configure(SCISSOR_RESET, 10, 40'h00_0900_0000);
    clear_counters();
    clear_status();
    start_pass();
    u_axi.hold_aw = 1;
    u_axi.hold_w  = 1;
    id = 1;
    blocks = '{4, 5, 1, 2};
    for (int k = 0; k < 4; k++)
      for (int round = 0; round < 4; round++)
        for (int s = 0; s < 8; s++)
          for (int b = 0; b < 4; b++)
            send(point_in_bin(2 * (4 * (blocks[k] % 4) + s % 4) + b % 2, 2 * (2 * (blocks[k] / 4) + s / 4) + b / 2,
                              id++));
    for (int k = 2; k < 4; k++)
      for (int s = 0; s < 8; s++)
        for (int b = 0; b < 4; b++)
          send(point_in_bin(2 * (4 * (blocks[k] % 4) + s % 4) + b % 2, 2 * (2 * (blocks[k] / 4) + s / 4) + b / 2,
                            id++));
    wait_core(1400);
    u_axi.hold_aw = 0;
    u_axi.hold_w  = 0;
    finish_pass("fifth entries behind held lines");
  endtask

  // R8: SETTINGS WRITTEN IN TRAFFIC
  task automatic test_r8();
    run_case("r8_switch");
    u_link.gap_percent = 20;
    run_case("r8_switch");
  endtask

  // RESET HELPERS
  int stale_expected;     // responses owed to writes from before the last core reset

  // Core reset alone, at any time. Responses are held around the reset so that every write from
  // before it is answered afterwards, and counts as stale.
  task automatic core_reset(input real ns);
    bit was_holding;
    was_holding = u_axi.hold_b;
    u_axi.hold_b = 1;
    wait_core(3);
    core_rst_n = 0;
    fork
      begin
        wait_core(6);
        writes_allowed = 0;
      end
      #(ns);
    join
    core_rst_n = 1;
    after_core_reset();
    wait_core(6);
    u_axi.hold_b = was_holding;
  endtask

  // The bench's side of a core reset that has just ended.
  function automatic void after_core_reset();
    int old_pairs;
    old_pairs = u_axi.aw_queue.size() + (held_aw ? 1 : 0);
    stale_expected = u_axi.outstanding(0) + u_axi.outstanding(1) + (held_aw ? 1 : 0);
    model.reset_registers();
    model.reset_state();
    model.clear_counters();
    model.overflow   = 0;
    model.prim_error = 0;
    axi_error_seen   = 0;
    u_axi.b_error_count = 0;
    beats_at_clear = u_axi.w_count + (axi_wvalid ? 1 : 0);
    u_axi.start_pass();
    u_axi.skip_pairs = old_pairs;
    pass_start = u_link.accepted.size();
    model.start_pass();
  endfunction

  task automatic wait_accepted(input int count);

    while (u_link.accepted.size() < pass_start + count)
      @(negedge core_clk);
  endtask

  // AXI ERRORS AND CORE RESET WITH WRITES IN FLIGHT
  task automatic test_axi_errors_and_core_reset();
    int id;
    logic [31:0] value;
    id = 1;

    // error responses: sticky AXI_ERROR, every beat still written once
    u_axi.slverr_percent = 25;
    u_axi.b_delay_max    = 12;
    run_case("mixed");
    u_axi.slverr_percent = 0;
    clear_status();

    // core reset with an AW accepted and its W held back
    configure(SCISSOR_RESET, 10, 40'h00_0200_0000);
    clear_counters();
    start_pass();
    u_axi.hold_w = 1;
    for (int i = 0; i < 160; i++)
      send(point_in_bin(i % 24, 5, id++));
    // an AW taken, its W waiting
    for (int waited = 0; !(u_axi.aw_queue.size() != 0 && axi_wvalid); waited++) begin
      if (waited == 20000) begin
        fail("no AW was accepted with its W held back");
        break;
      end
      @(negedge core_clk);
    end
    wait_core(5);
    u_axi.hold_b = 1;
    core_reset(minimum_reset_ns());
    u_axi.hold_b = 1;
    wait_core(20);
    u_axi.hold_w = 0;
    wait_core(10);
    u_axi.hold_b = 0;
    u_link.queue.delete();
    wait_init_done();
    if (stale_expected == 0)
      fail("no write was outstanding at the core reset, so the case was not reached");
    for (int i = 0; i < 120; i++)
      send(random_primitive(150, id++));
    finish_pass("after a core reset with W pending");
    reg_expect(REG_STALE_B_COUNT, 32'(stale_expected), "STALE_B_COUNT after a held pair");

    // core reset with many responses outstanding, then a second one before they return
    u_axi.b_delay_min = 300;
    u_axi.b_delay_max = 700;
    configure(SCISSOR_RESET, 10, 40'h00_0200_0000);
    clear_counters();
    start_pass();
    // 40 bins with five entries each, so that 40 lines leave
    for (int i = 0; i < 200; i++)
      send(point_in_bin(i % 20, 9 + (i / 20) % 2, id++));
    for (int waited = 0; u_axi.outstanding(0) + u_axi.outstanding(1) < 12; waited++) begin
      if (waited == 20000) begin
        fail("fewer than 12 writes outstanding before the core reset");
        break;
      end
      @(negedge core_clk);
    end
    core_reset(minimum_reset_ns());
    u_link.queue.delete();
    begin
      int first_stale;
      first_stale = stale_expected;
      wait_core(300);
      core_reset(minimum_reset_ns());
      stale_expected = stale_expected;
      if (first_stale == 0)
        fail("no response was outstanding at the first core reset");
    end
    wait_init_done();
    u_axi.b_delay_min = 0;
    u_axi.b_delay_max = 30;
    for (int i = 0; i < 160; i++)
      send(point_in_bin(i % 40, 9 + (i % 3), id++));
    for (int i = 0; i < 60; i++)
      send(random_primitive(150, id++));
    finish_pass("after two core resets with responses outstanding");
    reg_expect(REG_STALE_B_COUNT, 32'(stale_expected), "STALE_B_COUNT after two resets");
  endtask

  // RESETS
  // An APB write while a reset is applied at a given apb_clk cycle of it; the register must
  // afterwards hold its old value, its new one, or its reset value as the case allows.
  task automatic bridge_reset(input bit core, input int at_cycle, input logic [31:0] value);
    logic [31:0] previous, after_value, scratch;
    bit slverr;
    previous = model.scissor;
    fork
      apb_transfer(1, REG_SCISSOR, value, scratch, slverr);
      begin
        repeat (at_cycle + 1) @(negedge apb_clk);
        if (core) begin
          core_rst_n = 0;
          #(minimum_reset_ns());
          core_rst_n = 1;
          after_core_reset();
        end else begin
          apb_rst_n = 0;
          #(minimum_reset_ns());
          apb_rst_n = 1;
        end
      end
    join
    if (core)
      wait_init_done();
    reg_read(REG_SCISSOR, after_value);
    if (core) begin
      if (after_value !== SCISSOR_RESET)
        fail($sformatf("core reset at cycle %0d of a write: SCISSOR 0x%08h, expected the reset value", at_cycle, after_value));
    end else if (after_value !== (previous & 32'h1F1F_1F1F) && after_value !== (value & 32'h1F1F_1F1F)) begin
      fail($sformatf("APB reset at cycle %0d of a write: SCISSOR 0x%08h, neither old 0x%08h nor new 0x%08h",
                     at_cycle, after_value, previous, value));
    end
    model.scissor = after_value;

    // the bridge works again
    reg_write(REG_SCISSOR, value ^ 32'h0101_0101);
    reg_expect(REG_SCISSOR, (value ^ 32'h0101_0101) & 32'h1F1F_1F1F, "SCISSOR after a reset in a transfer");
  endtask

  task automatic test_resets();

    int id;
    logic [31:0] data;
    bit slverr;
    id = 1;

    // core reset alone in traffic, an APB write and a link word in the first cycle after it
    configure(SCISSOR_RESET, 9, 40'h00_0300_0000);
    start_pass();
    for (int i = 0; i < 200; i++)
      send(random_primitive(120, id++));
    wait_accepted(60);
    u_axi.hold_b = 1;
    wait_core(3);
    core_rst_n = 0;
    u_link.queue.delete();
    send(point_in_bin(17, 17, id++));
    fork
      begin
        wait_core(6);
        writes_allowed = 0;
      end
      #(minimum_reset_ns());
    join
    core_rst_n = 1;
    after_core_reset();
    fork
      begin
        apb_transfer(1, REG_SCISSOR, 32'h0102_1E1D, data, slverr);
        if (!slverr)
          fail("APB write in the first cycle after core_rst_n rose completed without PSLVERR");
      end
      begin
        wait_core(6);
        u_axi.hold_b = 0;
      end
    join
    wait_init_done();
    reg_expect(REG_SCISSOR, SCISSOR_RESET, "SCISSOR after a write refused at the core reset's end");
    // a write 40 ns after the reset is served normally; this one stores the reset value
    reg_write(REG_SCISSOR, SCISSOR_RESET);
    for (int i = 0; i < 80; i++)
      send(random_primitive(120, id++));
    finish_pass("after core reset in traffic");
    reg_expect(REG_STALE_B_COUNT, 32'(stale_expected), "STALE_B_COUNT after the core reset");

    // APB reset alone in traffic: the pass is untouched, and an access in its first cycle is served
    configure(SCISSOR_RESET, 9, 40'h00_0300_0000);
    clear_counters();
    start_pass();
    for (int i = 0; i < 200; i++)
      send(random_primitive(120, id++));
    wait_accepted(40);
    apb_rst_n = 0;
    #(minimum_reset_ns());
    apb_rst_n = 1;
    reg_read(REG_SCISSOR, data, 0);
    if (data !== model.scissor)
      fail($sformatf("SCISSOR 0x%08h after an APB reset, expected 0x%08h kept", data, model.scissor));
    finish_pass("across an APB reset");

    // APB access during a long core reset
    core_rst_n = 0;
    #(100.0);
    apb_transfer(0, REG_SCISSOR, '0, data, slverr);
    if (!slverr || data != 0)
      fail($sformatf("read during a core reset: PSLVERR %0d data 0x%08h, expected 1 and 0", slverr, data));
    apb_transfer(1, REG_PATTERN, 32'h1234_5678, data, slverr);
    if (!slverr)
      fail("write during a core reset completed without PSLVERR");
    core_rst_n = 1;
    after_core_reset();
    wait_init_done();
    reg_expect(REG_PATTERN, PATTERN_RESET, "PATTERN 0 after a write during a core reset");

    // core and APB resets together, at minimum length, in traffic
    start_pass();
    for (int i = 0; i < 200; i++)
      send(random_primitive(120, id++));
    wait_accepted(50);
    u_axi.hold_b = 1;
    wait_core(3);
    core_rst_n = 0;
    apb_rst_n  = 0;
    u_link.queue.delete();
    fork
      begin
        wait_core(6);
        writes_allowed = 0;
      end
      #(minimum_reset_ns());
    join
    core_rst_n = 1;
    apb_rst_n  = 1;
    after_core_reset();
    apb_transfer(1, REG_SCISSOR, 32'h0102_1E1D, data, slverr);
    if (!slverr)
      fail("APB write at the end of core and APB resets completed without PSLVERR");
    u_axi.hold_b = 0;
    wait_init_done();
    for (int i = 0; i < 80; i++)
      send(random_primitive(120, id++));
    finish_pass("after core and APB resets together");

    // all three together, in traffic: quiet until traffic, AWID 0
    start_pass();
    for (int i = 0; i < 200; i++)
      send(random_primitive(120, id++));
    wait_accepted(50);
    core_rst_n   = 0;
    apb_rst_n    = 0;
    fabric_rst_n = 0;
    u_link.queue.delete();
    writes_allowed = 0;
    #(minimum_reset_ns());
    core_rst_n   = 1;
    apb_rst_n    = 1;
    fabric_rst_n = 1;
    after_core_reset();
    beats_at_clear = u_axi.w_count;
    u_axi.skip_pairs = 0;
    apb_transfer(0, REG_SCISSOR, '0, data, slverr);
    if (!slverr || data != 0)
      fail($sformatf("read at the end of all three resets: PSLVERR %0d data 0x%08h, expected 1 and 0", slverr, data));
    wait_init_done();
    wait_core(200);
    expect_awid = 0;
    check_awid  = 1;
    run_case("mixed");
    check_awid  = 0;

    // a reset in each apb_clk cycle of a bridge transfer
    for (int at = 0; at < 10; at++)
      bridge_reset(0, at, 32'h0A0B_0C00 + 32'(at));
    for (int at = 0; at < 10; at++)
      bridge_reset(1, at, 32'h0A0B_0C00 + 32'(at));
  endtask


  // RESET AND FLUSH CASES
  // Every case starts from its own power-up. The fabric reset cases go last because they can
  // leave the writer hung.
  task automatic test_reset_and_flush_cases();
    string names [9];
    names = '{"flush_end", "flush_padding", "flush_slices", "flush_slice_behind", "fabric_reset_valid",
              "fabric_reset_alone", "fabric_reset_half_pair", "fabric_reset_window_answers",
              "fabric_reset_split_pair"};
    foreach (names[n]) begin
      int unsigned errors_before;
      int unsigned found;
      if (n > 0) begin
        axi_defaults();
        power_up();
      end
      watchdog_ns = longint'($time) + watchdog_case_ns;
      errors_before = error_total();
      $display("case %s: start at %0d ns", names[n], $time);
      case (names[n])
        "flush_end":                   case_flush_end();
        "flush_padding":               case_flush_padding();
        "flush_slices":                case_flush_slices();
        "flush_slice_behind":          case_flush_slice_behind();
        "fabric_reset_valid":          case_fabric_reset_valid();
        "fabric_reset_alone":          case_fabric_reset_alone();
        "fabric_reset_half_pair":      test_fabric_reset_half_pair();
        "fabric_reset_window_answers": test_fabric_reset_window_answers();
        "fabric_reset_split_pair":     test_fabric_reset_split_pair();
      endcase
      found = error_total() - errors_before;
      $display("case %s: %s, %0d error(s), end at %0d ns", names[n], found == 0 ? "pass" : "FAIL", found, $time);
      if (found != 0)
        failed_cases = {failed_cases, failed_cases == "" ? "" : ", ", names[n]};
    end
  endtask

  function automatic void axi_defaults();
    u_axi.aw_ready_percent = 100;
    u_axi.w_ready_percent  = 100;
    u_axi.b_delay_min      = 1;
    u_axi.b_delay_max      = 1;
    u_axi.hold_aw          = 0;
    u_axi.hold_w           = 0;
    u_axi.hold_b           = 0;
    u_axi.skip_pairs       = 0;
    u_axi.drop_at_reset    = 0;
    u_axi.reset_bresp      = 2'b00;
  endfunction

  // A point over the four bins of local block lb of slice s
  function automatic logic [159:0] block_point(input int s, input int lb, input int id);
    longint kx, ky;
    kx = 4 * (lb % 4) + s % 4;
    ky = 2 * (lb / 4) + s / 4;
    return point_at(kx * BLOCK + BIN, ky * BLOCK + BIN, BIN - PIXEL, 4'd0, id);
  endfunction

  // Every slice's beats of the last pass, as compare_image counted them
  task automatic check_slice_lists(input string what);
    string counts;
    bit    wrong;
    counts = "";
    wrong  = 0;
    for (int s = 0; s < 8; s++) begin
      counts = {counts, $sformatf(" %0d/%0d", slice_matched[s], slice_expected[s])};
      if (slice_extra[s] != 0)
        counts = {counts, $sformatf("+%0d", slice_extra[s])};
      if (slice_matched[s] != slice_expected[s] || slice_extra[s] != 0 || slice_expected[s] < 128)
        wrong = 1;
    end
    if (wrong)
      fail($sformatf("%s: beats matched per slice%s", what, counts));
    else
      $display("%s: every slice's list image matches, beats per slice%s", what, counts);
  endtask

  // AXI ACTIVITY AT THE PORTS
  longint      last_axi_cycle;      // last edge with AWVALID, WVALID or BVALID high
  logic [39:0] last_aw_address;

  always @(posedge core_clk)
    if (checks_on) begin
      if (axi_awvalid || axi_wvalid || axi_bvalid)
        last_axi_cycle <= cycle;
      if (axi_awvalid && axi_awready)
        last_aw_address <= axi_awaddr;
    end

  // FLUSH END
  // DONE is set as the offset-table clear ends, and the clear must find every line written and
  // answered. Every write must therefore be answered when DONE is read, and no AW, W or B may
  // appear from then until the next pass sends its first word. A write that crossed the clear
  // would also leave a wrong offset behind, which the next pass's image shows.
  task automatic check_quiet_after_done(input string what);
    if (last_axi_cycle >= done_cycle)
      fail($sformatf("%s: AXI valid at cycle %0d, after DONE was read at cycle %0d", what, last_axi_cycle,
                     done_cycle));
  endtask

  task automatic case_flush_end();
    int id;
    int reached;
    int last_slice;
    bit last_seen [8];
    string previous;
    id = 1;
    previous = "";

    // Each pass ends with a chain of twelve points on the first block of one slice. Its lines
    // fill three times in a row, so that slice reaches the marker and ends its flush last. The
    // first two passes have no other traffic, the rest a random mix.
    for (int pass = 0; pass < 10; pass++) begin
      int behind;
      string what;
      behind = (7 + 3 * pass) % 8;
      what   = $sformatf("flush end, pass %0d, chain on slice %0d", pass, behind);
      configure(SCISSOR_RESET, 10, 40'h00_0400_0000);
      clear_counters();
      clear_status();
      start_pass();
      if (pass > 0)
        check_quiet_after_done(previous);
      if (pass >= 2)
        send_random(30 + 10 * pass, 40 * pass, id);
      for (int k = 0; k < 12; k++)
        send(block_point(behind, 0, id++));
      finish_pass(what);
      check_slice_lists(what);
      if (unanswered_at_done != 0)
        fail($sformatf("%s: %0d writes unanswered when DONE was read", what, unanswered_at_done));

      last_slice = slice_of(last_aw_address);
      last_seen[last_slice] = 1;
      $display("%s: last write to slice %0d, DONE read at cycle %0d, %0d writes unanswered then",
               what, last_slice, done_cycle, unanswered_at_done);
      previous = what;
    end
    wait_core(400);
    check_quiet_after_done(previous);

    reached = 0;
    foreach (last_seen[s])
      if (last_seen[s])
        reached++;
    $display("FIGURE flush_end_last_write_slices %0d", reached);
  endtask

  // FLUSH PADDING BESIDE THE DRAIN
  // With the drain held, every slice fills the lines of its local blocks 0 to 5 and leaves one,
  // two or three entries in blocks 6 to 14. FLUSH then waits at the busy lines, and the hold is
  // released a number of cycles after the FLUSH write, so that lines drain while the same macros
  // are padded. The list macro model reports a row read and written at one edge.
  task automatic wait_flush_write();
    do
      @(posedge apb_clk);
    while (!(apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr == REG_CTRL && apb_pwdata[0]));
  endtask

  task automatic case_flush_padding();
    int id;
    int releases [4];
    int unsigned collisions_before;
    int unsigned both_at_release;
    int unsigned beside;
    id = 1;
    releases = '{0, 30, 90, 250};
    collisions_before = fakeregfile_64x64_events::same_row;
    beside = 0;
    foreach (releases[r]) begin
      string what;
      what = $sformatf("flush padding, drain released %0d cycles after FLUSH", releases[r]);
      configure(SCISSOR_RESET, 10, 40'h00_0600_0000);
      clear_counters();
      clear_status();
      start_pass();
      u_axi.hold_aw = 1;
      u_axi.hold_w  = 1;
      for (int lb = 0; lb < 15; lb++) begin
        int entries;
        entries = lb < 6 ? 4 : 1 + (lb + r) % 3;
        for (int k = 0; k < entries; k++)
          for (int s = 0; s < 8; s++)
            send(block_point(s, lb, id++));
      end
      wait_link_idle();
      fork
        finish_pass(what);
        begin
          wait_flush_write();
          wait_core(releases[r]);
          u_axi.hold_aw = 0;
          u_axi.hold_w  = 0;
          both_at_release = fakeregfile_64x64_events::both_ports;
        end
      join
      beside += fakeregfile_64x64_events::both_ports - both_at_release;
      check_slice_lists(what);
    end
    $display("FIGURE list_row_collisions %0d", fakeregfile_64x64_events::same_row - collisions_before);
    $display("FIGURE list_read_beside_write_in_flush %0d", beside);
    if (beside == 0)
      fail("no list macro was read and written at one edge after the drain was released, so the case was not reached");
  endtask

  // FLUSH MARKER IN EVERY SLICE
  // The marker carries a zero box, which only slice 0 would own. Every slice must still flush once
  // for each FLUSH, also right after passes clipped by the scissor. DONE needs every slice's
  // flush_done, and a second pulse from a slice would end the empty pass behind it early, so its
  // own lines would be missing.
  task automatic case_flush_slices();
    int id;
    logic [31:0] scissors [5];
    id = 1;
    scissors = '{{8'd19, 8'd12, 8'd5, 8'd3}, {8'd1, 8'd1, 8'd0, 8'd0}, {8'd31, 8'd31, 8'd30, 8'd29},
                 {8'd4, 8'd9, 8'd20, 8'd10}, SCISSOR_RESET};
    foreach (scissors[n]) begin
      string what;
      what = $sformatf("scissor 0x%08h", scissors[n]);
      configure(scissors[n], 10, 40'h00_0800_0000);
      clear_counters();
      clear_status();
      start_pass();
      for (int i = 0; i < 50; i++)
        send(random_primitive(300, id++));
      finish_pass(what);
      check_slice_lists(what);

      // an empty pass right behind it, under the same scissor
      clear_status();
      start_pass();
      finish_pass({what, ", then an empty pass"});
      check_slice_lists({what, ", then an empty pass"});
    end
  endtask

  // FLUSH WITH SLICE 7 FAR BEHIND
  // With the drain held, slice 7 alone fills the lines of all its blocks, and then those of
  // blocks 1 to 3 once more, so it has more lines to drain than any other slice. Two full-screen
  // triangles and two that cover no bin follow. The other slices take all four and the flush
  // marker, and request their flush lines, while slice 7 waits for its busy lines. After the drain
  // is released, slice 7 still has most of three triangles to walk once its last full line is
  // read, so its first flush line comes well after the last write of every other slice. The link
  // opens as DONE is set, and by then every beat of the pass must be written and answered.
  bit           watch_aw;                     // note the cycle of each AW
  longint       aw_cycle [logic [39:0]];
  logic [127:0] open_data [logic [39:0]];     // the fabric model as the link opened
  int           open_count [logic [39:0]];
  logic [127:0] open_memory [logic [39:0]];
  int           open_unanswered;
  longint       open_cycle;

  always @(posedge core_clk)
    if (watch_aw && axi_awvalid && axi_awready)
      aw_cycle[axi_awaddr] = cycle;

  // Notes the fabric model at the first falling edge with prim_ready high after the FLUSH write.
  task automatic watch_link_open(input int limit);
    int waited;
    open_cycle = -1;
    wait_flush_write();
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (prim_ready && waited < 100);
    if (prim_ready) begin
      fail("prim_ready still high 100 cycles after the FLUSH write");
      return;
    end
    while (!prim_ready && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!prim_ready) begin
      fail($sformatf("prim_ready still low %0d cycles after the FLUSH write", limit));
      return;
    end
    open_cycle      = cycle;
    open_data       = u_axi.pass_data;
    open_count      = u_axi.pass_count;
    open_memory     = u_axi.memory;
    open_unanswered = u_axi.outstanding(0) + u_axi.outstanding(1);
  endtask

  task automatic check_image_at_open(input string what);
    int    late [8];
    int    total;
    string counts;
    if (open_cycle < 0)
      return;
    total  = 0;
    counts = "";
    foreach (late[s])
      late[s] = 0;
    foreach (expected_image[address])
      if (!open_count.exists(address) || open_count[address] != 1 || open_data[address] !== expected_image[address] ||
          !open_memory.exists(address) || open_memory[address] !== expected_image[address]) begin
        late[slice_of(address)]++;
        total++;
      end
    foreach (late[s])
      counts = {counts, $sformatf(" %0d", late[s])};
    if (open_unanswered != 0)
      fail($sformatf("%s: %0d writes unanswered as the link opened at cycle %0d", what, open_unanswered, open_cycle));
    if (total != 0)
      fail($sformatf("%s: %0d of %0d beats not written and answered as the link opened at cycle %0d, per slice%s",
                     what, total, expected_image.num(), open_cycle, counts));
    else
      $display("%s: all %0d beats written and answered as the link opened at cycle %0d", what, expected_image.num(),
               open_cycle);
  endtask

  task automatic case_flush_slice_behind();
    int     id;
    string  what;
    longint others_last;
    longint behind_first;
    id   = 1;
    what = "flush with slice 7 behind";
    configure(SCISSOR_RESET, 10, 40'h00_0B00_0000);
    clear_counters();
    clear_status();
    start_pass();
    aw_cycle.delete();
    watch_aw = 1;

    // slice 7's lines, block 0 last, then blocks 1 to 3 again
    u_axi.hold_aw = 1;
    u_axi.hold_w  = 1;
    for (int entry = 0; entry < 4; entry++)
      for (int lb = 1; lb < 32; lb++)
        send(block_point(7, lb, id++));
    for (int entry = 0; entry < 4; entry++)
      send(block_point(7, 0, id++));
    for (int lb = 1; lb < 4; lb++)
      for (int entry = 0; entry < 4; entry++)
        send(block_point(7, lb, id++));

    // work that slice 7 meets after its busy lines
    send(full_screen(id++));
    send(full_screen(id++));
    send(beyond_corner(100, id++));
    send(beyond_corner(100, id++));
    wait_link_idle();

    fork
      finish_pass(what);
      watch_link_open(4000);
      begin
        wait_flush_write();
        wait_core(300);
        u_axi.hold_aw = 0;
        u_axi.hold_w  = 0;
      end
    join
    watch_aw = 0;
    check_image_at_open(what);
    check_slice_lists(what);

    // slice 7's first flush line against the other slices' last write
    others_last  = 0;
    behind_first = -1;
    foreach (expected_image[address])
      if (aw_cycle.exists(address)) begin
        if (slice_of(address) != 7) begin
          if (aw_cycle[address] > others_last)
            others_last = aw_cycle[address];
        end else if (expected_image[address][127:96] == 32'h0) begin
          if (behind_first < 0 || aw_cycle[address] < behind_first)
            behind_first = aw_cycle[address];
        end
      end
    if (behind_first < 0) begin
      fail($sformatf("%s: no flush line of slice 7 was written where the pass expects one", what));
    end else begin
      $display("FIGURE flush_slice_behind_cycles %0d", behind_first - others_last);
      if (behind_first - others_last < 64)
        fail($sformatf("%s: slice 7's first flush line came %0d cycles after the other slices' last write, %s",
                       what, behind_first - others_last, "so the case was not reached"));
    end
  endtask

  // AXI VALID INTO A FABRIC RESET
  // The fabric's ARESETn is the bench's fabric_rst_n. A pair is held with AWREADY and WREADY low,
  // and the resets fall at two phases of core_clk. AWVALID and WVALID may be seen high at the
  // first two rising edges with ARESETn low, for the two synchronizer flops, and at no later one.
  bit valid_rule;
  int valid_low_edges;     // rising edges since ARESETn fell
  int valid_high_edges;    // of those, edges with AWVALID or WVALID high
  int valid_last_edge;

  always @(posedge core_clk) begin
    if (fabric_rst_n) begin
      valid_low_edges = 0;
    end else begin
      valid_low_edges++;
      if (axi_awvalid || axi_wvalid) begin
        valid_high_edges++;
        valid_last_edge = valid_low_edges;
        if (valid_rule && valid_low_edges > 2)
          fail($sformatf("AWVALID %0d WVALID %0d at rising edge %0d with ARESETn low", axi_awvalid, axi_wvalid,
                         valid_low_edges));
      end
    end
  end

  task automatic case_fabric_reset_valid();
    int id;
    int worst;
    id = 1;
    worst = 0;
    for (int round = 0; round < 4; round++) begin
      real phase;
      bit with_apb;
      phase    = round % 2 ? 0.2 : 0.7;
      with_apb = round / 2;
      configure(SCISSOR_RESET, 10, 40'h00_0700_0000);
      clear_counters();
      clear_status();
      start_pass();
      u_axi.hold_aw = 1;
      u_axi.hold_w  = 1;
      for (int i = 0; i < 60; i++)
        send(point_in_bin(i % 12, 3 + round, id++));
      for (int waited = 0; !(axi_awvalid && axi_wvalid); waited++) begin
        if (waited == 20000) begin
          fail("no pair was raised before the fabric reset");
          break;
        end
        @(negedge core_clk);
      end
      wait_core(5);

      // the resets fall at the given fraction of a cycle after a rising edge
      @(posedge core_clk);
      #(phase * core_period_ns);
      valid_rule       = 1;
      valid_high_edges = 0;
      valid_last_edge  = 0;
      core_rst_n   = 0;
      fabric_rst_n = 0;
      if (with_apb)
        apb_rst_n = 0;
      u_link.queue.delete();
      writes_allowed = 0;
      #(minimum_reset_ns());
      core_rst_n   = 1;
      fabric_rst_n = 1;
      apb_rst_n    = 1;
      valid_rule   = 0;
      u_axi.hold_aw = 0;
      u_axi.hold_w  = 0;
      after_core_reset();
      beats_at_clear   = u_axi.w_count;
      u_axi.skip_pairs = 0;
      $display("fabric reset at %.1f of a cycle%s: AWVALID or WVALID high at %0d rising edges with ARESETn low, the last at edge %0d",
               phase, with_apb ? ", with APB" : "", valid_high_edges, valid_last_edge);
      if (valid_high_edges > worst)
        worst = valid_high_edges;
      if (valid_high_edges == 0)
        fail("no VALID was high as ARESETn fell, so the case was not reached");

      // the unit works again from AWID 0
      wait_init_done();
      expect_awid = 0;
      check_awid  = 1;
      start_pass();
      for (int i = 0; i < 20; i++)
        send(point_in_bin(i % 20, 20, id++));
      finish_pass($sformatf("pass after fabric reset round %0d", round));
      check_awid = 0;
    end
    $display("FIGURE fabric_reset_valid_edges %0d", worst);
  endtask

  // FABRIC RESET ALONE
  // fabric_rst_n is asserted for the minimum length with about ten writes outstanding, while the
  // core and APB stay out of reset and the fabric model keeps its writes and answers them. Every
  // answer to a write from before the reset must count in STALE_B_COUNT, the pass must end with
  // DONE and its full image, and a later pass must end with DONE and no stale answer. A writer
  // whose count wraps on a stale answer never reaches DONE.
  task automatic case_fabric_reset_alone();
    int id;
    int outstanding_before;
    logic [31:0] status;
    logic [31:0] stale;
    id = 1;
    configure(SCISSOR_RESET, 10, 40'h00_0500_0000);
    clear_counters();
    clear_status();
    start_pass();
    u_axi.b_delay_min = 50;
    u_axi.b_delay_max = 70;

    // 48 bins with five entries each, so that 48 lines leave during the pass
    for (int i = 0; i < 240; i++)
      send(point_in_bin(i % 24, 14 + (i / 24) % 2, id++));
    for (int waited = 0; u_axi.outstanding(0) + u_axi.outstanding(1) < 10; waited++) begin
      if (waited == 20000) begin
        fail("fewer than 10 writes outstanding before the fabric reset");
        break;
      end
      @(negedge core_clk);
    end
    outstanding_before = u_axi.outstanding(0) + u_axi.outstanding(1);
    fabric_alone = 1;
    #(minimum_reset_ns());
    @(negedge core_clk);
    fabric_alone = 0;
    $display("fabric reset alone: %0d writes outstanding at the fabric", outstanding_before);

    finish_pass("pass across a fabric reset alone");
    reg_read(REG_STATUS, status);
    reg_read(REG_STALE_B_COUNT, stale);
    $display("fabric reset alone: STATUS 0x%08h, STALE_B_COUNT %0d, %0d writes still at the fabric", status, stale,
             u_axi.outstanding(0) + u_axi.outstanding(1));
    $display("FIGURE fabric_alone_outstanding %0d", outstanding_before);
    $display("FIGURE fabric_alone_stale_b_count %0d", stale);
    if (stale != 32'(outstanding_before))
      fail($sformatf("STALE_B_COUNT %0d after a fabric reset alone with %0d writes outstanding, expected %0d",
                     stale, outstanding_before, outstanding_before));

    // A flush that is still BUSY ignores the next FLUSH, so the later pass is left out
    if (!status[STATUS_DONE] || status[STATUS_BUSY]) begin
      fail("no DONE after a fabric reset alone, so the later pass was not run");
      return;
    end

    // later pass
    u_axi.b_delay_min = 1;
    u_axi.b_delay_max = 20;
    clear_counters();
    for (int i = 0; i < 60; i++)
      send(random_primitive(120, id++));
    finish_pass("pass after a fabric reset alone");
    reg_expect(REG_STALE_B_COUNT, 32'h0, "STALE_B_COUNT after the later pass");
    if (u_axi.outstanding(0) + u_axi.outstanding(1) != 0)
      fail($sformatf("%0d writes unanswered after the later pass", u_axi.outstanding(0) + u_axi.outstanding(1)));
  endtask

  // FABRIC RESET ALONE WITH HALF A PAIR TAKEN
  // The fabric model pairs AW and W in order and drops all it holds as fabric_rst_n falls. The
  // first pair of the pass has one half taken and the other held back by its READY for 240
  // cycles, and then fabric_rst_n falls alone, so the fabric drops the half that it took. Both
  // READYs rise ten cycles after the reset. The pair must come again whole, with AWID 0, and the
  // pass must end with DONE, every beat at its own address, no half left at the fabric and no
  // stale response. Round 0 takes the AW half, round 1 the W half.
  task automatic test_fabric_reset_half_pair();
    int id;
    id = 1;
    for (int round = 0; round < 2; round++) begin
      string       what;
      logic [39:0] base;
      bit          reached;
      longint      aw_before, w_before;
      logic [31:0] status;
      what = round == 0 ? "AW" : "W";
      if (round > 0)
        power_up();
      watchdog_ns = longint'($time) + watchdog_case_ns;
      u_axi.drop_at_reset  = 1;
      u_axi.dropped_halves = 0;
      u_axi.dropped_pairs  = 0;
      base = {8'(random.range(0, 255)), 28'(random.range(0, 28'hFFF_FFFF)), 4'h0};
      configure(SCISSOR_RESET, 10, base);
      clear_counters();
      clear_status();
      start_pass();
      aw_before = u_axi.aw_count;
      w_before  = u_axi.w_count;
      u_axi.hold_aw = round == 1;
      u_axi.hold_w  = round == 0;
      for (int i = 0; i < 40; i++) begin
        logic [3:0] pattern_select;
        pattern_select = 4'(random.range(0, 15));
        case (i % 3)
          0: send(random_triangle(150, pattern_select, id));
          1: send(random_line(150, pattern_select, id));
          default: send(random_point(pattern_select, id));
        endcase
        id++;
      end

      fork
        finish_pass($sformatf("pass across a fabric reset with the %s half taken", what));
        begin
          // the first pair with one half taken and the other waiting
          reached = 0;
          for (int waited = 0; waited < 20000 && !reached; waited++) begin
            @(negedge core_clk);
            reached = round == 0 ? u_axi.aw_queue.size() == 1 && axi_wvalid && !axi_awvalid
                                 : u_axi.w_queue.size() == 1 && axi_awvalid && !axi_wvalid;
          end
          if (!reached)
            fail($sformatf("no pair had its %s half taken and the other waiting", what));
          wait_core(240);
          if (u_axi.aw_queue.size() + u_axi.w_queue.size() != 1 || u_axi.aw_count - aw_before + u_axi.w_count - w_before != 1 ||
              !(round == 0 ? axi_wvalid : axi_awvalid))
            fail($sformatf("fabric holds %0d AW and %0d W half before its reset, expected the %s half of one pair",
                           u_axi.aw_queue.size(), u_axi.w_queue.size(), what));

          // fabric_rst_n alone, falling between two edges
          @(posedge core_clk);
          #(0.3 * core_period_ns);
          fabric_rst_n = 0;
          #(minimum_reset_ns());
          fabric_rst_n = 1;
          wait_core(10);
          u_axi.hold_aw = 0;
          u_axi.hold_w  = 0;
        end
      join

      reg_read(REG_STATUS, status);
      $display("fabric reset with the %s half taken: STATUS 0x%08h, %0d half and %0d pair(s) dropped by the fabric",
               what, status, u_axi.dropped_halves, u_axi.dropped_pairs);
      if (u_axi.dropped_halves != 1 || u_axi.dropped_pairs != 0)
        fail($sformatf("fabric dropped %0d half and %0d pair(s) at its reset, expected the %s half alone",
                       u_axi.dropped_halves, u_axi.dropped_pairs, what));
      if (u_axi.aw_queue.size() + u_axi.w_queue.size() != 0)
        fail($sformatf("%0d AW and %0d W half left at the fabric after the pass", u_axi.aw_queue.size(),
                       u_axi.w_queue.size()));
      if (u_axi.outstanding(0) + u_axi.outstanding(1) != 0)
        fail($sformatf("%0d write(s) unanswered after the pass", u_axi.outstanding(0) + u_axi.outstanding(1)));
      reg_expect(REG_STALE_B_COUNT, 32'h0, "STALE_B_COUNT after a fabric reset with half a pair taken");
    end
    u_axi.drop_at_reset = 0;
  endtask

  // WRITES TAKEN AT THE FIRST EDGES OF A FABRIC RESET
  // In epoch 1, fabric_rst_n falls alone for the minimum length after 200 writes of 1,024 full
  // lines, which leave one beat a cycle. The fabric model drops all it holds as the pin falls,
  // takes the pairs offered at edges 1 and 2 (AWID 1) and answers them with SLVERR once the reset
  // has ended. Those answers complete their writes and are not stale, so the pass must end with
  // DONE, AXI_ERROR set, STALE_B_COUNT 0 and every beat that the fabric did not drop.
  int reset_aw_ids [$];      // AWID of each AW taken with fabric_rst_n low
  int reset_answer_edges [$]; // edges after the rise with a response to one of them
  int edges_after_rise;

  always @(posedge core_clk) begin
    edges_after_rise = fabric_rst_n ? edges_after_rise + 1 : 0;
    if (!fabric_rst_n && axi_awvalid && axi_awready)
      reset_aw_ids.push_back(int'(axi_awid));
    if (fabric_rst_n && axi_bvalid && axi_bready && u_axi.drop_at_reset && u_axi.reset_bresp != 0 &&
        axi_bresp == u_axi.reset_bresp)
      reset_answer_edges.push_back(edges_after_rise);
  end

  task automatic test_fabric_reset_window_answers();
    int          id;
    longint      writes_before;
    logic [39:0] base;
    logic [31:0] status;
    string       edges;
    id = 1;
    u_axi.drop_at_reset = 1;
    u_axi.reset_bresp   = 2'b10;
    core_reset(minimum_reset_ns());
    wait_init_done();
    if (epoch !== 1'b1)
      fail($sformatf("epoch %0d after a core reset, expected 1", epoch));
    base = {8'(random.range(0, 255)), 28'(random.range(0, 28'hFFF_FFFF)), 4'h0};
    configure(SCISSOR_RESET, 12, base);
    clear_counters();
    clear_status();
    start_pass();

    // four triangles over the whole target
    for (int i = 0; i < 4; i++)
      send(link_word(4'd0, PTYPE_TRIANGLE, 28'(id++), -(64'sd1 <<< 20), (64'sd1 <<< 19) + 100,
                     (64'sd1 <<< 20) - 1, (64'sd1 <<< 19) + 100, 64'sd1 <<< 18, -(64'sd1 <<< 20)));
    writes_before = u_axi.w_count;
    for (int waited = 0; u_axi.w_count - writes_before < 200; waited++) begin
      if (waited == 20000) begin
        fail("fewer than 200 writes before the fabric reset");
        break;
      end
      @(negedge core_clk);
    end

    // fabric_rst_n alone, falling between two edges
    reset_aw_ids.delete();
    reset_answer_edges.delete();
    u_axi.dropped_pairs     = 0;
    u_axi.dropped_responses = 0;
    @(posedge core_clk);
    #(0.3 * core_period_ns);
    fabric_rst_n = 0;
    #(minimum_reset_ns());
    fabric_rst_n = 1;

    finish_pass("pass across a fabric reset with writes taken at edges 1 and 2");
    reg_read(REG_STATUS, status);
    foreach (reset_answer_edges[i])
      edges = {edges, $sformatf(" %0d", reset_answer_edges[i])};
    $display("fabric reset in epoch 1: %0d pair(s) taken in the reset with AWID %p, answered at edges%s after the rise, %0d pair(s) and %0d response(s) dropped, STATUS 0x%08h",
             reset_aw_ids.size(), reset_aw_ids, edges, u_axi.dropped_pairs, u_axi.dropped_responses, status);
    if (reset_aw_ids.size() == 0)
      fail("no pair was taken at edge 1 or 2 of the fabric reset, so the case was not reached");
    foreach (reset_aw_ids[i])
      if (reset_aw_ids[i] != 1)
        fail($sformatf("pair %0d taken in the fabric reset has AWID %0d, expected 1", i, reset_aw_ids[i]));
    if (reset_answer_edges.size() != reset_aw_ids.size())
      fail($sformatf("%0d answer(s) to the %0d pair(s) taken in the fabric reset", reset_answer_edges.size(),
                     reset_aw_ids.size()));
    if (!status[STATUS_AXI_ERROR])
      fail($sformatf("STATUS 0x%08h: SLVERR to the writes taken at edges 1 and 2 did not set AXI_ERROR", status));
    reg_expect(REG_STALE_B_COUNT, 32'h0, "STALE_B_COUNT after answers to writes taken at edges 1 and 2");
    if (u_axi.outstanding(0) + u_axi.outstanding(1) != 0)
      fail($sformatf("%0d write(s) unanswered after the pass", u_axi.outstanding(0) + u_axi.outstanding(1)));
    u_axi.drop_at_reset = 0;
    u_axi.reset_bresp   = 2'b00;
  endtask

  // PAIR SPLIT ACROSS A FABRIC RESET
  // One half of the first pair is taken before fabric_rst_n falls alone and the other at edge 1
  // or 2, with more beats queued in the writer. The fabric model drops the early half and keeps
  // the late one. A pair whose halves were taken at different edges holds off the next pair's
  // VALIDs until the third edge after its later handshake, so no half of a later pair can reach
  // the fabric at edge 2 ahead of the dropped half. That half must be offered again alone, with
  // the payload that the fabric dropped and AWID 0, before any later pair.
  bit           split_watch;
  int           split_low_edge;        // rising edges since fabric_rst_n fell, 0 while it is high
  longint       split_aw_cycle;        // handshakes of the open pair, -1 before
  longint       split_w_cycle;
  longint       split_quiet_until;     // first edge at which the next pair may be valid
  int           split_aw_edges [$];    // reset edges with an AW handshake
  int           split_w_edges [$];
  logic [39:0]  split_aw_address;      // last halves taken with fabric_rst_n high
  logic [127:0] split_w_data;
  bit           split_pending;         // the dropped half is not yet taken again
  bit           split_dropped_aw;
  bit           split_alone_failed;
  longint       split_rise_cycle;
  longint       split_offer_cycle;     // first edge with the dropped half offered again
  longint       split_taken_cycle;
  longint       split_next_cycle;      // first edge with a later pair valid

  always @(posedge core_clk)
    if (split_watch) begin
      split_low_edge = fabric_rst_n ? 0 : split_low_edge + 1;
      if (!fabric_rst_n)
        split_rise_cycle = -1;
      else if (split_rise_cycle < 0)
        split_rise_cycle = cycle;

      // a half taken before edge 1 is dropped
      if (split_low_edge == 1 && (split_aw_cycle >= 0) != (split_w_cycle >= 0)) begin
        split_pending    = 1;
        split_dropped_aw = split_aw_cycle >= 0;
      end

      // the dropped half offered again alone, then spacing after a split pair
      if (split_pending && fabric_rst_n) begin
        if ((split_dropped_aw ? axi_awvalid : axi_wvalid) && split_offer_cycle < 0)
          split_offer_cycle = cycle;
        if ((split_dropped_aw ? axi_wvalid : axi_awvalid) && !split_alone_failed) begin
          split_alone_failed = 1;
          fail($sformatf("AWVALID %0d WVALID %0d at cycle %0d, %0d edges after the rise, while the dropped %s is not yet taken again, expected the %s valid alone",
                         axi_awvalid, axi_wvalid, cycle, cycle - split_rise_cycle + 1, split_dropped_aw ? "AW" : "W",
                         split_dropped_aw ? "AW" : "W"));
        end
      end else if ((axi_awvalid || axi_wvalid) && split_aw_cycle < 0 && split_w_cycle < 0) begin
        if (cycle < split_quiet_until)
          fail($sformatf("AWVALID %0d WVALID %0d at cycle %0d (fabric reset edge %0d), %0d edge(s) after a pair whose halves were taken at different edges, expected none before the third",
                         axi_awvalid, axi_wvalid, cycle, split_low_edge, cycle - split_quiet_until + 3));
        if (split_taken_cycle >= 0 && split_next_cycle < 0)
          split_next_cycle = cycle;
      end

      // handshakes of this edge
      if (split_pending && fabric_rst_n && (split_dropped_aw ? axi_awvalid && axi_awready : axi_wvalid && axi_wready)) begin
        if (split_dropped_aw && (axi_awaddr !== split_aw_address || axi_awid !== 1'b0))
          fail($sformatf("dropped AW offered again as 0x%010h id %0d, expected 0x%010h id 0", axi_awaddr, axi_awid,
                         split_aw_address));
        if (!split_dropped_aw && axi_wdata !== split_w_data)
          fail($sformatf("dropped W offered again as %032h, expected %032h", axi_wdata, split_w_data));
        split_pending     = 0;
        split_taken_cycle = cycle;
        if (!(split_dropped_aw ? axi_wvalid && axi_wready : axi_awvalid && axi_awready))
          split_quiet_until = cycle + 3;
      end else begin
        if (axi_awvalid && axi_awready) begin
          split_aw_cycle = cycle;
          if (fabric_rst_n)
            split_aw_address = axi_awaddr;
          else
            split_aw_edges.push_back(split_low_edge);
        end
        if (axi_wvalid && axi_wready) begin
          split_w_cycle = cycle;
          if (fabric_rst_n)
            split_w_data = axi_wdata;
          else
            split_w_edges.push_back(split_low_edge);
        end
        if (split_aw_cycle >= 0 && split_w_cycle >= 0) begin
          if (split_aw_cycle != split_w_cycle)
            split_quiet_until = (split_aw_cycle > split_w_cycle ? split_aw_cycle : split_w_cycle) + 3;
          split_aw_cycle = -1;
          split_w_cycle  = -1;
        end
      end
    end

  function automatic logic [159:0] small_in_bin(input int bx, input int by, input int kind, input int id);
    longint x, y;
    logic [3:0] pattern_select;
    x = longint'(bx) * BIN + random.range(16 * PIXEL, 48 * PIXEL);
    y = longint'(by) * BIN + random.range(16 * PIXEL, 48 * PIXEL);
    pattern_select = 4'(random.range(0, 15));
    case (kind % 3)
      0: return link_word(pattern_select, PTYPE_TRIANGLE, 28'(id), x - 6 * PIXEL, y - 5 * PIXEL, x + 7 * PIXEL,
                          y + random.range(-6 * PIXEL, 0), x + random.range(-6 * PIXEL, 6 * PIXEL), y + 6 * PIXEL);
      1: return link_word(pattern_select, PTYPE_LINE, 28'(id), x - 8 * PIXEL, y + random.range(-8 * PIXEL, 8 * PIXEL),
                          x + 8 * PIXEL, y + random.range(-8 * PIXEL, 8 * PIXEL), 2 * PIXEL, 0);
      default: return point_at(x, y, random.range(PIXEL, 4 * PIXEL), pattern_select, id);
    endcase
  endfunction

  function automatic void set_readys(input bit aw, input bit w);
    u_axi.hold_aw = !aw;
    u_axi.hold_w  = !w;
  endfunction

  function automatic string edge_list(input int edges [$]);
    string text;
    text = "";
    foreach (edges[i])
      text = {text, $sformatf(" %0d", edges[i])};
    return edges.size() == 0 ? " none" : text;
  endfunction

  task automatic test_fabric_reset_split_pair();
    int id;
    id = 1;
    for (int round = 0; round < 6; round++) begin
      bit          aw_first;          // the AW is taken before the reset, the W in it
      int          late_edge;
      bit          high_at_edge_2;
      string       early, late, what;
      logic [39:0] base;
      bit          target_bins [int];
      int          late_edges [$];
      int          early_edges [$];
      bit          reached;
      longint      aw_before, w_before;
      realtime     fall;
      logic [31:0] status;
      aw_first       = round < 3;
      late_edge      = round % 3 == 2 ? 2 : 1;
      high_at_edge_2 = round % 3 != 0;
      early = aw_first ? "AW" : "W";
      late  = aw_first ? "W" : "AW";
      what  = $sformatf("%s taken before edge 1, %s at edge %0d", early, late, late_edge);
      if (late_edge == 1)
        what = {what, high_at_edge_2 ? ", READYs high at edge 2" : ", READYs low at edge 2"};
      if (round > 0)
        power_up();
      watchdog_ns = longint'($time) + watchdog_case_ns;

      // fabric that drops with its reset, answers at once
      u_axi.drop_at_reset    = 1;
      u_axi.reset_bresp      = 2'b00;
      u_axi.dropped_halves   = 0;
      u_axi.dropped_pairs    = 0;
      u_axi.aw_ready_percent = 100;
      u_axi.w_ready_percent  = 100;
      u_axi.b_delay_min      = 1;
      u_axi.b_delay_max      = 1;
      u_axi.hold_b           = 0;
      base = {8'(random.range(0, 255)), 28'(random.range(0, 28'hFFF_FFFF)), 4'h0};
      configure(SCISSOR_RESET, 10, base);
      clear_counters();
      clear_status();
      start_pass();
      aw_before = u_axi.aw_count;
      w_before  = u_axi.w_count;
      set_readys(aw_first, !aw_first);

      // watch from the first pair on
      split_low_edge     = 0;
      split_aw_cycle     = -1;
      split_w_cycle      = -1;
      split_quiet_until  = 0;
      split_pending      = 0;
      split_alone_failed = 0;
      split_rise_cycle   = 0;
      split_offer_cycle  = -1;
      split_taken_cycle  = -1;
      split_next_cycle   = -1;
      split_aw_edges.delete();
      split_w_edges.delete();
      split_watch = 1;

      // four small primitives in each of 12 bins
      while (target_bins.num() < 12)
        target_bins[int'(random.range(0, NUM_BINS - 1))] = 1;
      foreach (target_bins[bin])
        for (int k = 0; k < 4; k++)
          send(small_in_bin(bin % 32, bin / 32, k + bin, id++));

      // first pair with one half taken
      reached = 0;
      for (int waited = 0; waited < 20000 && !reached; waited++) begin
        @(negedge core_clk);
        reached = aw_first ? u_axi.aw_queue.size() == 1 && axi_wvalid && !axi_awvalid
                           : u_axi.w_queue.size() == 1 && axi_awvalid && !axi_wvalid;
      end
      if (!reached)
        fail($sformatf("round %0d: no pair had its %s taken and its %s waiting", round, early, late));
      wait_core(200);
      if (u_axi.aw_queue.size() + u_axi.w_queue.size() != 1 || u_axi.aw_count - aw_before + u_axi.w_count - w_before != 1 ||
          !(aw_first ? axi_wvalid : axi_awvalid))
        fail($sformatf("round %0d: fabric holds %0d AW and %0d W before its reset, expected the %s of one pair",
                       round, u_axi.aw_queue.size(), u_axi.w_queue.size(), early));
      if (!u_link.idle())
        fail($sformatf("round %0d: %0d primitive(s) not yet taken at the fabric reset", round, u_link.queue.size()));

      // fabric_rst_n alone, falling between two edges
      @(posedge core_clk);
      #(0.3 * core_period_ns);
      fall = $realtime;
      fabric_rst_n = 0;
      valid_rule   = 1;
      set_readys(1, 1);
      if (late_edge == 2)
        set_readys(aw_first, !aw_first);
      @(posedge core_clk);
      #(0.3 * core_period_ns);
      set_readys(high_at_edge_2, high_at_edge_2);
      @(posedge core_clk);
      #(0.3 * core_period_ns);
      set_readys(0, 0);
      #(fall + 100.0 * core_period_ns - $realtime);
      fabric_rst_n = 1;
      valid_rule   = 0;
      repeat (10) @(posedge core_clk);
      #(0.3 * core_period_ns);
      set_readys(1, 1);

      finish_pass($sformatf("round %0d, %s", round, what));
      split_watch = 0;
      reg_read(REG_STATUS, status);
      $display("round %0d, %s: AW taken at reset edges%s, W at%s, the dropped %s offered again from edge %0d after the rise and taken at edge %0d, the next pair valid %0d edge(s) later, %0d half and %0d pair(s) dropped, STATUS 0x%08h",
               round, what, edge_list(split_aw_edges), edge_list(split_w_edges), early,
               split_offer_cycle - split_rise_cycle + 1, split_taken_cycle - split_rise_cycle + 1,
               split_next_cycle - split_taken_cycle, u_axi.dropped_halves, u_axi.dropped_pairs, status);

      // halves taken in the reset
      late_edges  = aw_first ? split_w_edges : split_aw_edges;
      early_edges = aw_first ? split_aw_edges : split_w_edges;
      if (late_edges.size() == 0 || late_edges[0] != late_edge)
        fail($sformatf("round %0d: %s taken at reset edges%s, expected at edge %0d, so the case was not reached", round,
                       late, edge_list(late_edges), late_edge));
      if (late_edges.size() > 1 || early_edges.size() != 0)
        fail($sformatf("round %0d: AW taken at reset edges%s and W at%s, so a later pair reached the fabric ahead of the dropped %s",
                       round, edge_list(split_aw_edges), edge_list(split_w_edges), early));
      if (split_taken_cycle < 0)
        fail($sformatf("round %0d: the dropped %s was not offered again alone", round, early));

      // nothing left at the fabric
      if (u_axi.dropped_halves != 1 || u_axi.dropped_pairs != 0)
        fail($sformatf("round %0d: fabric dropped %0d half and %0d pair(s) at its reset, expected the %s alone", round,
                       u_axi.dropped_halves, u_axi.dropped_pairs, early));
      if (u_axi.aw_queue.size() + u_axi.w_queue.size() != 0)
        fail($sformatf("round %0d: %0d AW and %0d W left at the fabric after the pass", round, u_axi.aw_queue.size(),
                       u_axi.w_queue.size()));
      if (u_axi.outstanding(0) + u_axi.outstanding(1) != 0)
        fail($sformatf("round %0d: %0d write(s) unanswered after the pass", round,
                       u_axi.outstanding(0) + u_axi.outstanding(1)));
      reg_expect(REG_STALE_B_COUNT, 32'h0, $sformatf("STALE_B_COUNT after round %0d", round));
    end
    set_readys(1, 1);
    u_axi.drop_at_reset = 0;
  endtask
