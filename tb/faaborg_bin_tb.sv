// Self-checking top-level testbench of faaborg_bin.
`timescale 1ns/1ps

module faaborg_bin_tb;
  import faaborg_pkg::*;
  import bench_pkg::*;

  // CLOCKS
  logic core_clk;
  logic apb_clk;

  clock_source #(.PLUSARG("period_ns=%f"), .PERIOD_NS(0.8889), .PHASE_NS(0.0)) u_core_clock (.clk(core_clk));
  clock_source #(.PLUSARG(""), .PERIOD_NS(10.0), .PHASE_NS(3.7)) u_apb_clock (.clk(apb_clk));

  // DESIGN PORTS
  logic                  core_rst_n;
  logic                  apb_rst_n;
  logic                  fabric_rst_n;
  logic                  design_fabric_rst_n;
  logic                  prim_valid;
  logic [159:0]          prim_data;
  logic                  prim_ready;
  logic                  axi_awvalid;
  logic                  axi_awready;
  logic [39:0]           axi_awaddr;
  logic                  axi_awid;
  logic [7:0]            axi_awlen;
  logic [2:0]            axi_awsize;
  logic [1:0]            axi_awburst;
  logic                  axi_wvalid;
  logic                  axi_wready;
  logic [127:0]          axi_wdata;
  logic [15:0]           axi_wstrb;
  logic                  axi_wlast;
  logic                  axi_bvalid;
  logic                  axi_bready;
  logic                  axi_bid;
  logic [1:0]            axi_bresp;
  logic                  apb_psel;
  logic                  apb_penable;
  logic                  apb_pwrite;
  logic [11:0]           apb_paddr;
  logic [31:0]           apb_pwdata;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  scan_en;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // The design's fabric reset follows the fabric model's, except when a run asserts it alone
  bit fabric_alone;

  assign design_fabric_rst_n = fabric_rst_n && !fabric_alone;

  faaborg_bin dut (
    .core_clk     (core_clk),
    .apb_clk      (apb_clk),
    .core_rst_n   (core_rst_n),
    .apb_rst_n    (apb_rst_n),
    .fabric_rst_n (design_fabric_rst_n),
    .prim_valid   (prim_valid),
    .prim_data    (prim_data),
    .prim_ready   (prim_ready),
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
    .axi_bresp    (axi_bresp),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // BENCH COMPONENTS
  logic checks_on;        // every reset has acted once
  logic writes_allowed;   // a primitive or FLUSH since the last core or fabric reset

  apb_master u_apb (
    .apb_clk (apb_clk), .apb_rst_n (apb_rst_n),
    .psel (apb_psel), .penable (apb_penable), .pwrite (apb_pwrite), .paddr (apb_paddr),
    .pwdata (apb_pwdata), .prdata (apb_prdata), .pready (apb_pready), .pslverr (apb_pslverr)
  );

  link_driver u_link (
    .core_clk (core_clk), .prim_valid (prim_valid), .prim_data (prim_data), .prim_ready (prim_ready)
  );

  axi_slave u_axi (
    .core_clk (core_clk), .fabric_rst_n (fabric_rst_n),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr), .axi_awid (axi_awid),
    .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata),
    .axi_bvalid (axi_bvalid), .axi_bready (axi_bready), .axi_bid (axi_bid), .axi_bresp (axi_bresp)
  );

  link_checker u_link_check (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .prim_valid (prim_valid), .prim_data (prim_data),
    .prim_ready (prim_ready), .enable (checks_on)
  );

  apb_checker u_apb_check (
    .apb_clk (apb_clk), .apb_rst_n (apb_rst_n), .psel (apb_psel), .penable (apb_penable),
    .pwrite (apb_pwrite), .paddr (apb_paddr), .pwdata (apb_pwdata), .pready (apb_pready),
    .pslverr (apb_pslverr), .enable (checks_on)
  );

  axi_checker u_axi_check (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .fabric_rst_n (design_fabric_rst_n),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr), .axi_awid (axi_awid),
    .axi_awlen (axi_awlen), .axi_awsize (axi_awsize), .axi_awburst (axi_awburst),
    .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata), .axi_wstrb (axi_wstrb),
    .axi_wlast (axi_wlast), .axi_bvalid (axi_bvalid), .axi_bready (axi_bready),
    .enable (checks_on), .writes_allowed (writes_allowed)
  );

  // SHARED STATE
  string       test_name;
  string       failed_cases;     // cases of a combined run with errors
  int unsigned seed;
  bin_model    model;
  rng          random;
  int unsigned errors;
  longint      cycle;
  real         core_period_ns;
  int          pass_start;          // first word of u_link.accepted in the open pass
  longint      beats_at_clear;      // u_axi.w_count when the counters were last cleared
  bit          axi_error_seen;      // an error response since STATUS was last cleared
  logic [31:0] sticky_expected;

  // TEST CASE FILES
  logic [31:0]  case_meta [16];
  logic [43:0]  case_config [64];
  logic [43:0]  case_config_new [16];
  logic [159:0] case_prims [4096];
  logic [167:0] case_beats [16384];
  logic [63:0]  case_switch_lines [16384];
  logic [31:0]  case_per_slice [8];
  logic [127:0] case_image [logic [39:0]];
  bit           case_pass;      // the open pass is a case: its files give the expected results
  bit           case_switch;    // the case switches settings in traffic
  string        case_name;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  task automatic fail(input string text);

    errors++;
    if (errors <= 60)
      $display("ERROR @%0t %s: %s", $time, test_name, text);
  endtask

  function automatic int unsigned error_total();
    return errors + u_link_check.errors + u_apb_check.errors + u_axi_check.errors + u_apb.timeouts +
           fakeregfile_64x64_events::same_row + fakeregfile_64x64_events::write_pin_changes +
           (bench_pkg::gates_seen - bench_pkg::gates_closed);
  endfunction

  // WATCHDOG
  // A run of several cases moves the deadline on at the start of each one.
  longint watchdog_ns;
  longint watchdog_case_ns;

  initial begin
    watchdog_case_ns = 120_000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_case_ns));
    watchdog_ns = watchdog_case_ns;
    while ($time < watchdog_ns)
      #(watchdog_ns - $time);
    $display("ERROR watchdog: %s still running after %0d ns", test_name, watchdog_ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // AXI EPOCH
  // AWID is 0 after fabric_rst_n and toggles as the core domain enters each reset. A pair that is
  // valid while the core is in reset keeps its old id. After the reset no new pair may start
  // until every older write has its response.
  logic epoch;
  bit   held_aw;          // an AW raised before the reset is still waiting
  bit   waiting_old;      // no new pair yet since the last core reset
  bit   core_was_low;

  always @(posedge core_clk) begin
    if (!design_fabric_rst_n) begin
      epoch       = 0;
      held_aw     = 0;
      waiting_old = 0;
    end else begin
      if (!core_rst_n && !core_was_low) begin
        epoch       = !epoch;
        waiting_old = 1;
      end
      if (!core_rst_n)
        held_aw = axi_awvalid && !axi_awready;
      if (axi_awvalid && axi_awready && checks_on) begin
        if (!core_rst_n) begin
          // the held pair, taken in reset
        end else if (held_aw) begin
          held_aw = 0;
        end else begin
          if (axi_awid !== epoch)
            fail($sformatf("AW 0x%010h has AWID %0d, expected epoch %0d", axi_awaddr, axi_awid, epoch));
          if (waiting_old && u_axi.outstanding(0) + u_axi.outstanding(1) != 0)
            fail($sformatf("new AW 0x%010h issued while %0d write(s) from before the core reset are unanswered",
                           axi_awaddr, u_axi.outstanding(0) + u_axi.outstanding(1)));
          waiting_old = 0;
        end
      end
    end
    core_was_low = !core_rst_n;
  end

  // LIST MACRO WRITE PINS
  always @(core_rst_n or checks_on)
    fakeregfile_64x64_events::core_running = checks_on === 1'b1 && core_rst_n === 1'b1;

  // LINK HANDSHAKE TIMES
  bit      log_handshakes;
  realtime handshake_time [int];   // per primitive ID

  always @(posedge core_clk)
    if (log_handshakes && prim_valid && prim_ready)
      handshake_time[int'(prim_data[153:126])] = $realtime;

  // BEAT HANDSHAKE TIMES
  realtime beat_time [int];   // per primitive ID, the first W handshake that carries one of its entries

  always @(posedge core_clk)
    if (log_handshakes && axi_wvalid && axi_wready)
      for (int k = 0; k < 4; k++)
        if (axi_wdata[32 * k + 30 +: 2] != 2'b00 && !beat_time.exists(int'(axi_wdata[32 * k +: 28])))
          beat_time[int'(axi_wdata[32 * k +: 28])] = $realtime;

  // RESET DRIVERS
  // Asserts for ns nanoseconds, starting from the current time.
  task automatic pulse_resets(input bit core, input bit apb, input bit fabric, input real ns);
    if (core) core_rst_n = 0;
    if (apb) apb_rst_n = 0;
    if (fabric) fabric_rst_n = 0;
    #(ns);
    if (core) core_rst_n = 1;
    if (apb) apb_rst_n = 1;
    if (fabric) fabric_rst_n = 1;
  endtask

  // minimum length: 64 core cycles and 8 apb cycles
  function automatic real minimum_reset_ns();
    return (64.0 * core_period_ns > 80.0) ? 64.0 * core_period_ns : 80.0;
  endfunction

  // REGISTER ACCESS
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr);
    wait (!u_apb.request);
    u_apb.request_write   = write;
    u_apb.request_address = address;
    u_apb.request_wdata   = wdata;
    u_apb.request         = 1;
    wait (!u_apb.request);
    rdata  = u_apb.response_rdata;
    slverr = u_apb.response_slverr;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    bit slverr;
    logic [31:0] unused;
    apb_transfer(1, address, data, unused, slverr);
    if (slverr != expect_error)
      fail($sformatf("write 0x%03h = 0x%08h: PSLVERR %0d, expected %0d", address, data, slverr, expect_error));
    if (!slverr)
      shadow_write(address, data);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);

    bit slverr;
    apb_transfer(0, address, '0, data, slverr);
    if (slverr != expect_error)
      fail($sformatf("read 0x%03h: PSLVERR %0d, expected %0d", address, slverr, expect_error));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what = "");

    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("read 0x%03h %s: 0x%08h, expected 0x%08h", address, what, data, expected));
  endtask

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data);
    case (address)
      REG_SCISSOR:      model.scissor = data & 32'h1F1F_1F1F;
      REG_STRIDE_LOG2:  model.stride = int'(data[4:0]);
      REG_LIST_BASE_LO: model.base[31:0] = {data[31:4], 4'h0};
      REG_LIST_BASE_HI: model.base[39:32] = data[7:0];
      REG_CTRL: begin
        if (data[1]) begin
          model.clear_counters();
          beats_at_clear = u_axi.w_count;
        end
      end
      default: begin
        if (address >= REG_PATTERN && address < REG_PATTERN + 64 && address[1:0] == 0)
          model.pattern[(address - REG_PATTERN) >> 2] = data;
      end
    endcase
  endfunction

  task automatic configure(input logic [31:0] scissor, input int stride, input logic [39:0] base);

    reg_write(REG_SCISSOR, scissor);
    reg_write(REG_STRIDE_LOG2, stride);
    reg_write(REG_LIST_BASE_LO, base[31:0]);
    reg_write(REG_LIST_BASE_HI, {24'h0, base[39:32]});
  endtask

  task automatic set_patterns(input logic [31:0] values [16]);

    for (int i = 0; i < 16; i++)
      reg_write(REG_PATTERN + 12'(4 * i), values[i]);
  endtask

  task automatic wait_core(input int cycles);

    repeat (cycles) @(negedge core_clk);
  endtask

  // Waits for the offset-table clear after a core reset.
  task automatic wait_init_done();
    logic [31:0] status;
    bit slverr;
    for (int tries = 0; tries < 200; tries++) begin
      apb_transfer(0, REG_STATUS, '0, status, slverr);
      if (!slverr && !status[STATUS_INIT] && !status[STATUS_BUSY])
        return;
    end
    fail("STATUS.INIT never cleared after reset");
  endtask

  // TRAFFIC
  task automatic send(input logic [159:0] word);
    u_link.send(word);
  endtask

  task automatic wait_link_idle(input int limit = 200000);

    int waited;
    waited = 0;
    while (!u_link.idle()) begin
      @(negedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("link did not take %0d queued primitive(s)", u_link.queue.size()));
        return;
      end
    end
  endtask

  // Opens a pass: what the design writes from now on is checked at the next flush.
  function automatic void start_pass();
    pass_start = u_link.accepted.size();
    u_axi.start_pass();
    model.start_pass();
  endfunction

  always @(posedge core_clk)
    if (prim_valid && prim_ready && checks_on)
      writes_allowed <= 1;

  // Compares the pass's beats with expected_image, address by address.
  logic [127:0] expected_image [logic [39:0]];

  // slice of the bin that an address of the open pass lies in
  function automatic int slice_of(input logic [39:0] address);
    int bin;
    bin = int'(((address - model.base) >> model.stride) & 40'h3FF);
    return (bin % 32 / 2) % 4 + 4 * (bin / 64 % 2);
  endfunction

  int slice_expected [8];   // per slice, of the last image compared
  int slice_matched [8];
  int slice_extra [8];

  task automatic compare_image(input string what);

    logic [127:0] expected [logic [39:0]];
    int shown;
    int missing, extra, wrong, repeated, reordered;
    shown = 0;
    missing = 0;
    extra = 0;
    wrong = 0;
    repeated = 0;
    reordered = 0;
    expected = expected_image;
    for (int s = 0; s < 8; s++) begin
      slice_expected[s] = 0;
      slice_matched[s]  = 0;
      slice_extra[s]    = 0;
    end
    foreach (expected[address]) begin
      slice_expected[slice_of(address)]++;
      if (u_axi.pass_count.exists(address) && u_axi.pass_count[address] == 1 &&
          u_axi.pass_data[address] === expected[address] && u_axi.memory[address] === expected[address])
        slice_matched[slice_of(address)]++;
      if (!u_axi.pass_count.exists(address)) begin
        missing++;
        if (shown++ < 8)
          fail($sformatf("%s: no beat at 0x%010h, expected %032h", what, address, expected[address]));
      end else begin
        if (u_axi.pass_count[address] != 1) begin
          repeated++;
          if (shown++ < 8)
            fail($sformatf("%s: 0x%010h written %0d times", what, address, u_axi.pass_count[address]));
        end
        if (u_axi.pass_data[address] !== expected[address]) begin
          wrong++;
          if (shown++ < 8)
            fail($sformatf("%s: beat 0x%010h is %032h, expected %032h", what, address,
                           u_axi.pass_data[address], expected[address]));
        end else if (u_axi.memory[address] !== expected[address]) begin
          reordered++;
          if (shown++ < 8)
            fail($sformatf("%s: memory at 0x%010h holds %032h after an older write landed last, expected %032h",
                           what, address, u_axi.memory[address], expected[address]));
        end
      end
    end
    foreach (u_axi.pass_count[address]) begin
      if (!expected.exists(address)) begin
        extra++;
        slice_extra[slice_of(address)]++;
        if (shown++ < 8)
          fail($sformatf("%s: unexpected beat at 0x%010h = %032h", what, address, u_axi.pass_data[address]));
      end
    end
    if (missing + extra + wrong + repeated + reordered != 0)
      fail($sformatf("%s: %0d expected beats, %0d missing, %0d extra, %0d wrong, %0d repeated, %0d overwritten",
                     what, expected.num(), missing, extra, wrong, repeated, reordered));
    else
      $display("%s: %0d beats match", what, expected.num());
  endtask

  // Starts a flush and waits for DONE. Words taken before the FLUSH write completes belong to
  // the pass; prim_ready is low from then until DONE.
  int pass_end;

  // apb_clk is 11.25 core_clk cycles, so launches eight apb_clk cycles apart meet core_clk at one
  // phase and one FIFO slot
  bit     flush_phase_aligned;
  longint apb_cycle;

  always @(negedge apb_clk)
    apb_cycle <= apb_cycle + 1;

  longint done_cycle;           // cycle at which a STATUS read returned DONE
  int     unanswered_at_done;   // writes at the fabric then

  task automatic flush(output bit done, input int limit = 400);

    logic [31:0] status;
    bit slverr;
    writes_allowed = 1;
    if (flush_phase_aligned) begin
      wait (!u_apb.request);
      @(negedge apb_clk);
      while (apb_cycle % 8 != 7)
        @(negedge apb_clk);
    end
    reg_write(REG_CTRL, 32'h1);
    pass_end = u_link.accepted.size();
    done = 0;
    for (int tries = 0; tries < limit; tries++) begin
      apb_transfer(0, REG_STATUS, '0, status, slverr);
      if (!slverr && status[STATUS_DONE]) begin
        done = 1;
        done_cycle = cycle;
        unanswered_at_done = u_axi.outstanding(0) + u_axi.outstanding(1);
        if (status[STATUS_BUSY] || status[STATUS_INIT])
          fail($sformatf("STATUS 0x%08h: DONE with BUSY or INIT still set", status));
        return;
      end
    end
    fail($sformatf("no DONE after FLUSH (STATUS 0x%08h)", status));
  endtask

  // Feeds the pass's accepted words to the model, flushes, and checks image, status and counters.
  // One process serves every pass check, so that its code exists once.
  string pass_what;
  bit    pass_counters;
  bit    pass_wait_idle;
  bit    pass_request;

  task automatic finish_pass(input string what, input bit check_counters = 1, input bit wait_idle = 1);
    pass_what      = what;
    pass_counters  = check_counters;
    pass_wait_idle = wait_idle;
    pass_request   = 1;
    wait (!pass_request);
  endtask

  initial begin
    pass_request = 0;
    forever begin
      wait (pass_request);
      check_pass(pass_what, pass_counters, pass_wait_idle);
      pass_request = 0;
    end
  end

  task automatic check_pass(input string what, input bit check_counters, input bit wait_idle);
    bit done;
    if (wait_idle)
      wait_link_idle();
    flush(done);
    for (int i = pass_start; i < pass_end; i++)
      model.add(u_link.accepted[i]);
    model.flush();
    sticky_expected = 32'(1 << STATUS_DONE);
    if (model.overflow) sticky_expected[STATUS_OVERFLOW] = 1;
    if (model.prim_error) sticky_expected[STATUS_PRIM_ERROR] = 1;
    if (case_pass)
      sticky_expected = case_meta[5] | 32'(1 << STATUS_DONE);
    if (case_pass) begin
      expected_image = case_image;
      check_model_against_case();
    end else begin
      expected_image = model.image;
    end
    // pairs that the fabric model dropped with its reset never land
    foreach (u_axi.dropped[i])
      if (!u_axi.pass_count.exists(u_axi.dropped[i]))
        expected_image.delete(u_axi.dropped[i]);
    if (case_switch)
      check_switch_image();
    else
      compare_image(what);
    if (done) begin
      if (axi_error_seen || u_axi.b_error_count != 0) sticky_expected[STATUS_AXI_ERROR] = 1;
      reg_expect(REG_STATUS, sticky_expected, {what, " STATUS after flush"});
    end
    if (check_counters)
      check_counts(what);
    start_pass();
    pass_start = pass_end;
  endtask

  task automatic check_counts(input string what);

    if (case_pass) begin
      reg_expect(REG_PRIM_COUNT, case_meta[6], {what, " PRIM_COUNT"});
      reg_expect(REG_DROP_COUNT, case_meta[4], {what, " DROP_COUNT"});
      reg_expect(REG_ISSUE_COUNT, case_meta[3], {what, " ISSUE_COUNT"});
    end else begin
      reg_expect(REG_PRIM_COUNT, 32'(model.prims), {what, " PRIM_COUNT"});
      reg_expect(REG_DROP_COUNT, 32'(model.drops), {what, " DROP_COUNT"});
      reg_expect(REG_ISSUE_COUNT, 32'(model.issues), {what, " ISSUE_COUNT"});
    end
    reg_expect(REG_BEAT_COUNT, 32'(u_axi.w_count - beats_at_clear), {what, " BEAT_COUNT"});
  endtask

  // Clears the sticky STATUS bits and DONE.
  task automatic clear_status();
    reg_write(REG_STATUS, 32'h0000_003F);
    model.overflow   = 0;
    model.prim_error = 0;
    axi_error_seen   = 0;
    u_axi.b_error_count = 0;
    reg_expect(REG_STATUS, 32'h0, "STATUS after W1C");
  endtask

  task automatic clear_counters();

    reg_write(REG_CTRL, 32'h2);
    for (int address = REG_PRIM_COUNT; address <= REG_STALE_B_COUNT; address += 4)
      reg_expect(12'(address), 32'h0, "counter after CLEAR_COUNTERS");
  endtask

  // POWER-UP
  task automatic power_up();
    core_rst_n   = 0;
    apb_rst_n    = 0;
    fabric_rst_n = 0;
    checks_on    = 0;
    writes_allowed = 0;
    fakeregfile_64x64_events::armed = 0;
    bench_pkg::gates_armed = 0;
    #(2.0 * minimum_reset_ns());
    @(negedge core_clk);
    checks_on = 1;
    fakeregfile_64x64_events::armed = 1;
    bench_pkg::gates_armed = 1;
    core_rst_n   = 1;
    apb_rst_n    = 1;
    fabric_rst_n = 1;
    wait_init_done();
    model.reset_registers();
    model.reset_state();
    model.clear_counters();
    model.overflow   = 0;
    model.prim_error = 0;
    beats_at_clear   = u_axi.w_count;
    start_pass();
  endtask

  // PRIMITIVE GENERATORS
  localparam longint PIXEL = 256;

  function automatic logic [159:0] random_triangle(input int size_px, input logic [3:0] pattern_select, input int id);
    longint cx, cy;
    longint vx [3];
    longint vy [3];
    cx = random.range(-64 * PIXEL, 2112 * PIXEL);
    cy = random.range(-64 * PIXEL, 2112 * PIXEL);
    for (int v = 0; v < 3; v++) begin
      vx[v] = cx + random.range(-size_px * PIXEL, size_px * PIXEL);
      vy[v] = cy + random.range(-size_px * PIXEL, size_px * PIXEL);
    end
    return link_word(pattern_select, PTYPE_TRIANGLE, 28'(id), vx[0], vy[0], vx[1], vy[1], vx[2], vy[2]);
  endfunction

  function automatic logic [159:0] random_line(input int size_px, input logic [3:0] pattern_select, input int id);
    longint x0, y0, x1, y1, w;
    x0 = random.range(-32 * PIXEL, 2080 * PIXEL);
    y0 = random.range(-32 * PIXEL, 2080 * PIXEL);
    x1 = x0 + random.range(-size_px * PIXEL, size_px * PIXEL);
    y1 = y0 + random.range(-size_px * PIXEL, size_px * PIXEL);
    w  = random.chance(20) ? 0 : random.range(0, 24 * PIXEL);
    return link_word(pattern_select, PTYPE_LINE, 28'(id), x0, y0, x1, y1, w, random.range(-1000, 1000));
  endfunction

  function automatic logic [159:0] random_point(input logic [3:0] pattern_select, input int id);
    longint x0, y0, h;
    x0 = random.range(-300 * PIXEL, 2350 * PIXEL);
    y0 = random.range(-300 * PIXEL, 2350 * PIXEL);
    h  = random.range(0, 65535);
    return link_word(pattern_select, PTYPE_POINT, 28'(id), x0, y0, h, random.range(-1000, 1000), 0, 0);
  endfunction

  function automatic logic [159:0] random_primitive(input int size_px, input int id);
    int kind;
    logic [3:0] pattern_select;
    pattern_select = 4'(random.range(0, 15));
    kind = int'(random.range(0, 99));
    if (kind < 60)
      return random_triangle(size_px, pattern_select, id);
    else if (kind < 85)
      return random_line(size_px, pattern_select, id);
    else
      return random_point(pattern_select, id);
  endfunction

  function automatic void random_patterns(ref logic [31:0] values [16]);
    for (int i = 0; i < 16; i++) begin
      logic [7:0] x_min, x_max, y_min, y_max;
      x_min = 8'(random.range(0, 255));
      x_max = 8'(random.range(longint'(x_min), 255));
      y_min = 8'(random.range(0, 255));
      y_max = 8'(random.range(longint'(y_min), 255));
      values[i] = {y_max, y_min, x_max, x_min};
    end
  endfunction

  function automatic bit case_exists(input string name);
    int fd;
    fd = $fopen({"tests/cases/", name, "/meta.hex"}, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(input string name);

    string dir;
    dir = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (case_meta[i]) case_meta[i] = '0;
    $readmemh({dir, "meta.hex"}, case_meta);
    $readmemh({dir, "config.hex"}, case_config, 0, int'(case_meta[1]) - 1);
    $readmemh({dir, "prims.hex"}, case_prims, 0, int'(case_meta[0]) - 1);
    $readmemh({dir, "beats.hex"}, case_beats, 0, int'(case_meta[2]) - 1);
    $readmemh({dir, "per_slice.hex"}, case_per_slice);
    case_switch = case_meta[8] != 0;
    if (case_switch) begin
      $readmemh({dir, "config_new.hex"}, case_config_new, 0, int'(case_meta[7]) - 1);
      $readmemh({dir, "switch.hex"}, case_switch_lines, 0, int'(case_meta[8]) - 1);
    end
    case_image.delete();
    for (int i = 0; i < int'(case_meta[2]); i++)
      case_image[case_beats[i][167:128]] = case_beats[i][127:0];
    $display("case %s: %0d primitives, %0d config writes, %0d beats", name, case_meta[0], case_meta[1], case_meta[2]);
  endtask

  // Runs a loaded case from a clean status: its writes, its primitives, one FLUSH.
  // The settings writes of a switching case start after the primitive that the case names.
  task automatic run_case(input string name, input bit wait_idle = 1);
    start_case(name);
    finish_case(wait_idle);
  endtask

  // One process loads and starts every case.
  string case_request_name;
  bit    case_request;

  task automatic start_case(input string name);
    case_request_name = name;
    case_request      = 1;
    wait (!case_request);
  endtask

  initial begin
    case_request = 0;
    forever begin
      wait (case_request);
      begin_case(case_request_name);
      case_request = 0;
    end
  end

  task automatic begin_case(input string name);

    load_case(name);
    clear_counters();
    clear_status();
    start_pass();
    for (int i = 0; i < int'(case_meta[1]); i++)
      reg_write(case_config[i][43:32], case_config[i][31:0]);
    case_pass = 1;
    if (case_switch) begin
      for (int i = 0; i <= int'(case_meta[9]); i++)
        send(case_prims[i]);
      for (int i = int'(case_meta[9]) + 1; i < int'(case_meta[0]); i++)
        send(case_prims[i]);
      while (u_link.accepted.size() <= pass_start + int'(case_meta[9]))
        @(negedge core_clk);
      for (int i = 0; i < int'(case_meta[7]); i++)
        reg_write(case_config_new[i][43:32], case_config_new[i][31:0]);
      if (u_link.queue.size() == 0)
        fail($sformatf("case %s: every primitive was taken before the settings writes ended", name));
    end else begin
      for (int i = 0; i < int'(case_meta[0]); i++)
        send(case_prims[i]);
    end
  endtask

  task automatic finish_case(input bit wait_idle = 1);

    finish_pass({"case ", case_name}, 1, wait_idle);
    case_pass   = 0;
    case_switch = 0;
  endtask

  // The bench's own model must reach the generator's results from the same inputs.
  task automatic check_model_against_case();
    int mismatches;
    mismatches = 0;
    if (!case_switch) begin
      foreach (case_image[address])
        if (!model.image.exists(address) || model.image[address] !== case_image[address]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("case %s: beats.hex has %032h at 0x%010h, the bench model %s", case_name,
                           case_image[address], address,
                           model.image.exists(address) ? $sformatf("%032h", model.image[address]) : "no beat"));
        end
      foreach (model.image[address])
        if (!case_image.exists(address)) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("case %s: the bench model has a beat at 0x%010h that beats.hex lacks", case_name, address));
        end
    end
    for (int s = 0; s < 8; s++)
      if (model.per_slice[s] != longint'(case_per_slice[s]))
        fail($sformatf("case %s: slice %0d issues %0d blocks in the bench model, %0d in per_slice.hex",
                       case_name, s, model.per_slice[s], case_per_slice[s]));
    if (model.issues != longint'(case_meta[3]) || model.drops != longint'(case_meta[4]) || model.prims != longint'(case_meta[6]))
      fail($sformatf("case %s: bench model counts issue %0d drop %0d prim %0d, meta.hex %0d %0d %0d", case_name,
                     model.issues, model.drops, model.prims, case_meta[3], case_meta[4], case_meta[6]));
    if ({model.prim_error, model.overflow} != {case_meta[5][STATUS_PRIM_ERROR], case_meta[5][STATUS_OVERFLOW]})
      fail($sformatf("case %s: bench model sticky bits differ from meta.hex 0x%0h", case_name, case_meta[5]));
    if (mismatches != 0)
      fail($sformatf("case %s: %0d beats differ between the bench model and beats.hex", case_name, mismatches));
  endtask

  // Settings switched in traffic: every primitive must leave all of one setting's entries.
  task automatic check_switch_image();
    logic [31:0] seen [int];        // (bin, primitive index) -> entry
    int          outcome [int];     // primitive index -> 0 old, 1 new, -1 neither
    int          first_new [int];   // per write field: first primitive on the new setting
    int          last_old [int];
    int          count_seen, stride, index, bin;
    logic [39:0] offset_mask;
    logic [31:0] entry;
    int          ids [int];         // prim_id -> index
    stride = model.stride;
    for (int i = 0; i < int'(case_meta[0]); i++)
      ids[int'(case_prims[i][153:126])] = i;

    // entries seen, per bin and primitive
    foreach (u_axi.pass_data[address]) begin
      bin = int'(((address - model.base) >> stride) & 40'h3FF);
      for (int k = 0; k < 4; k++) begin
        entry = u_axi.pass_data[address][32*k +: 32];
        if (entry[31:30] == 2'b00)
          continue;
        if (!ids.exists(int'(entry[27:0]))) begin
          fail($sformatf("case %s: entry %08h in bin %0d has an unknown primitive ID", case_name, entry, bin));
          continue;
        end
        index = ids[int'(entry[27:0])];
        if (seen.exists(index * 1024 + bin))
          fail($sformatf("case %s: primitive %0d listed twice in bin %0d", case_name, index, bin));
        seen[index * 1024 + bin] = entry;
      end
    end

    // match each primitive against its two outcomes
    for (int i = 0; i < int'(case_meta[0]); i++) begin
      int match [2];
      int total [2];
      int write;
      match = '{0, 0};
      total = '{0, 0};
      write = 0;
      for (int n = 0; n < int'(case_meta[8]); n++) begin
        logic [63:0] line;
        line = case_switch_lines[n];
        if (int'(line[55:44]) != i)
          continue;
        write = int'(line[63:60]);
        total[line[59:56]]++;
        if (seen.exists(i * 1024 + int'(line[43:32])) && seen[i * 1024 + int'(line[43:32])] == line[31:0])
          match[line[59:56]]++;
      end
      count_seen = 0;
      for (int b = 0; b < 1024; b++)
        if (seen.exists(i * 1024 + b)) count_seen++;
      outcome[i] = -1;
      if (match[0] == total[0] && count_seen == total[0])
        outcome[i] = 0;
      else if (match[1] == total[1] && count_seen == total[1])
        outcome[i] = 1;
      if (outcome[i] < 0)
        fail($sformatf("case %s: primitive %0d left %0d entries, matching %0d of %0d old and %0d of %0d new",
                       case_name, i, count_seen, match[0], total[0], match[1], total[1]));
      if (outcome[i] == 0) last_old[write] = i;
      if (outcome[i] == 1 && !first_new.exists(write)) first_new[write] = i;
    end
    foreach (first_new[write])
      if (last_old.exists(write) && last_old[write] > first_new[write])
        fail($sformatf("case %s: primitive %0d saw the old setting of write %0d after primitive %0d saw the new",
                       case_name, last_old[write], write, first_new[write]));
    $display("case %s: %0d primitives matched one setting each", case_name, case_meta[0]);
  endtask

  `include "faaborg_bin_tests.svh"

  // MAIN
  initial begin
    errors = 0;
    seed   = 1;
    core_period_ns = 0.8889;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random = new(seed);
    model  = new();
    u_link.reseed(seed + 11);
    u_axi.reseed(seed + 23);
    axi_error_seen = 0;
    held_aw        = 0;
    check_awid     = 0;
    fabric_alone   = 0;
    split_watch    = 0;
    log_handshakes = 0;
    core_was_low   = 1;
    case_pass      = 0;
    case_switch    = 0;
    flush_phase_aligned = 0;
    apb_cycle      = 0;
    pass_start     = 0;
    core_rst_n     = 0;
    apb_rst_n      = 0;
    fabric_rst_n   = 0;
    checks_on      = 0;
    writes_allowed = 0;
    $display("test %s seed %0d core period %.4f ns", test_name, seed, core_period_ns);

    power_up();
    case (test_name)
      "workload":                    test_workload();
      "backpressure":                test_backpressure();
      "degenerate":                  test_degenerate();
      "overflow":                    test_overflow();
      "scissor":                     test_scissor();
      "r1":                          test_r1();
      "axi_errors_and_core_reset":   test_axi_errors_and_core_reset();
      "resets":                      test_resets();
      "r8":                          test_r8();
      "power_up":                    test_power_up();
      "reset_and_flush_cases":       test_reset_and_flush_cases();
      "fabric_reset_half_pair":      test_fabric_reset_half_pair();
      "fabric_reset_window_answers": test_fabric_reset_window_answers();
      "fabric_reset_split_pair":     test_fabric_reset_split_pair();
      default:                       fail($sformatf("unknown test %s", test_name));
    endcase

    bench_pkg::gates_report = 1;
    wait_core(20);
    $display("FIGURE clock_gates_seen %0d", bench_pkg::gates_seen);
    $display("FIGURE clock_gates_closed %0d", bench_pkg::gates_closed);
    if (bench_pkg::gates_seen == 0)
      $display("clock gates: none seen, so the gate model is not the bench's and their closing is not checked");
    errors = error_total();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else if (failed_cases != "")
      $display("BENCH FAIL %s: %0d error(s), failed cases %s", test_name, errors, failed_cases);
    else
      $display("BENCH FAIL %s: %0d error(s)", test_name, errors);
    $finish;
  end

endmodule
