`timescale 1ns / 1fs

module xcheck_tb;
  import faaborg_pkg::*;

  localparam real CORE_PERIOD_NS    = 0.8889;
  localparam real APB_PERIOD_NS     = 10.0;
  localparam int  CORE_RESET_CYCLES = 64;
  localparam int  APB_RESET_CYCLES  = 8;
  localparam int  CHECK_CYCLES      = 600;

  // CLOCKS
  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;
  real  apb_phase_ns;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    apb_phase_ns = ($urandom % 10000) / 1000.0;
    #(apb_phase_ns);
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  // DUT
  logic                  core_rst_n;
  logic                  apb_rst_n;
  logic                  fabric_rst_n;
  logic                  prim_valid;
  logic [LINK_W-1:0]     prim_data;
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

  faaborg_bin dut (.*);

  // STIMULUS
  // While every reset is asserted, all inputs but the clocks, the resets and
  // scan_en are unknown. After the release the link, APB and B channels are
  // idle, the ready inputs are random and the data inputs stay unknown.
  logic released = 1'b0;

  initial begin
    core_rst_n   = 1'b0;
    apb_rst_n    = 1'b0;
    fabric_rst_n = 1'b0;
    scan_en      = 1'b0;
    scan_in      = 'x;
    prim_valid   = 1'bx;
    prim_data    = 'x;
    axi_awready  = 1'bx;
    axi_wready   = 1'bx;
    axi_bvalid   = 1'bx;
    axi_bid      = 1'bx;
    axi_bresp    = 'x;
    apb_psel     = 1'bx;
    apb_penable  = 1'bx;
    apb_pwrite   = 1'bx;
    apb_paddr    = 'x;
    apb_pwdata   = 'x;

    // Minimum reset length, counted on both clocks
    fork
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    join
    #(($urandom % 800) / 1000.0);

    prim_valid   = 1'b0;
    axi_bvalid   = 1'b0;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    core_rst_n   = 1'b1;
    apb_rst_n    = 1'b1;
    fabric_rst_n = 1'b1;
    released     = 1'b1;
    $display("resets released at %0.3f ns, apb_clk phase %0.3f ns", $realtime, apb_phase_ns);
  end

  always @(negedge core_clk) begin
    if (released) begin
      axi_awready <= $urandom_range(1);
      axi_wready  <= $urandom_range(1);
    end
  end

  // CHECKS
  // Outputs are sampled at the falling edge of their clock.
  int core_cycles = 0;
  int apb_cycles  = 0;
  int failures    = 0;
  int writes      = 0;

  always @(negedge core_clk) begin
    if (released) begin
      core_cycles++;
      if ($isunknown({prim_ready, axi_awvalid, axi_wvalid, axi_bready})) begin
        failures++;
        $error("cycle %0d: prim_ready %b awvalid %b wvalid %b bready %b", core_cycles,
               prim_ready, axi_awvalid, axi_wvalid, axi_bready);
      end
      if ($isunknown(scan_out)) begin
        failures++;
        $error("cycle %0d: scan_out %h", core_cycles, scan_out);
      end
      if (axi_awvalid === 1'b1 || axi_wvalid === 1'b1) begin
        writes++;
        failures++;
        $error("cycle %0d: AXI write with no primitive or flush", core_cycles);
      end
    end
  end

  always @(negedge apb_clk) begin
    if (released) begin
      apb_cycles++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        failures++;
        $error("apb cycle %0d: pready %b pslverr %b", apb_cycles, apb_pready, apb_pslverr);
      end
    end
  end

  initial begin
    wait (released);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    $display("checked %0d core_clk and %0d apb_clk cycles after reset, %0d writes seen", core_cycles,
             apb_cycles, writes);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown or unexpected outputs", failures);
    $finish;
  end

endmodule
