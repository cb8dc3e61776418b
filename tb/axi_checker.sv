// Protocol checks of the AXI4 write port.
module axi_checker (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [39:0]  axi_awaddr,
  input  logic         axi_awid,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic         enable,       // the resets have acted
  input  logic         writes_allowed // a primitive or FLUSH has been sent since the last reset
);

  int unsigned errors;
  int          core_reset_cycles;
  int          fabric_reset_cycles;
  int          running_cycles;      // since both core_rst_n and fabric_rst_n were last high
  logic         awvalid_q, awready_q, wvalid_q, wready_q;
  logic [39:0]  awaddr_q;
  logic         awid_q;
  logic [127:0] wdata_q;
  bit           aw_done, w_done;     // halves of the open pair already accepted

  initial begin
    errors              = 0;
    running_cycles      = 0;
    core_reset_cycles   = 0;
    fabric_reset_cycles = 0;
    awvalid_q = 0;
    awready_q = 0;
    wvalid_q  = 0;
    wready_q  = 0;
    aw_done   = 0;
    w_done    = 0;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR axi @%0t: %s", $time, text);
  endtask

  // Sampled at the rising edge, where the handshake happens; the testbench drives on the falling one.
  always @(posedge core_clk) begin
    core_reset_cycles   = core_rst_n ? 0 : core_reset_cycles + 1;
    fabric_reset_cycles = fabric_rst_n ? 0 : fabric_reset_cycles + 1;
    running_cycles      = (core_rst_n && fabric_rst_n) ? running_cycles + 1 : 0;

    // The fabric's reset drops a half taken before edge 1 and keeps one taken at edge 1 or 2, so
    // the writer offers the dropped half again alone after a fabric reset without a core reset.
    if (fabric_reset_cycles == 1) begin
      aw_done = 0;
      w_done  = 0;
    end
    if (enable && fabric_rst_n) begin
      // VALID held and payload stable until READY
      if (awvalid_q && !awready_q && !axi_awvalid)
        report("AWVALID dropped before AWREADY");
      if (awvalid_q && !awready_q && axi_awvalid && (axi_awaddr != awaddr_q || axi_awid != awid_q))
        report($sformatf("AW payload changed while waiting (0x%010h id %0d to 0x%010h id %0d)",
                         awaddr_q, awid_q, axi_awaddr, axi_awid));
      if (wvalid_q && !wready_q && !axi_wvalid)
        report("WVALID dropped before WREADY");
      if (wvalid_q && !wready_q && axi_wvalid && axi_wdata != wdata_q)
        report("WDATA changed while waiting");

      // fixed burst shape
      if (axi_awvalid && (axi_awlen != 0 || axi_awsize != 4 || axi_awburst != 1))
        report($sformatf("AW burst len %0d size %0d burst %0d, expected 0 4 1", axi_awlen, axi_awsize, axi_awburst));
      if (axi_awvalid && axi_awaddr[3:0] != 0)
        report($sformatf("AWADDR 0x%010h not 16-byte aligned", axi_awaddr));
      if (axi_wvalid && (axi_wstrb != 16'hFFFF || axi_wlast != 1))
        report($sformatf("WSTRB 0x%04h WLAST %0d, expected 0xffff 1", axi_wstrb, axi_wlast));

      // address and data leave as a pair
      if (!aw_done && !w_done && !awvalid_q && !wvalid_q && (axi_awvalid != axi_wvalid))
        report("AWVALID and WVALID did not rise together");

      // quiet until traffic, and in resets
      if (!writes_allowed && (axi_awvalid || axi_wvalid) && !(awvalid_q || wvalid_q))
        report("write started with no primitive or FLUSH since reset");
      if (fabric_reset_cycles == 0 && core_reset_cycles > 4 && axi_bready)
        report("BREADY high while core_rst_n is asserted");
      if (running_cycles > 5 && !axi_bready)
        report("BREADY low outside reset");
    end
    if (enable && !fabric_rst_n && fabric_reset_cycles > 4 && (axi_awvalid || axi_wvalid || axi_bready))
      report("AXI VALID or BREADY high while fabric_rst_n is asserted");

    // pair bookkeeping: the edge ahead
    if (axi_awvalid && axi_awready) aw_done = 1;
    if (axi_wvalid && axi_wready) w_done = 1;
    if (aw_done && w_done || !fabric_rst_n && !core_rst_n) begin
      aw_done = 0;
      w_done  = 0;
    end
    awvalid_q = axi_awvalid;
    awready_q = axi_awready;
    wvalid_q  = axi_wvalid;
    wready_q  = axi_wready;
    awaddr_q  = axi_awaddr;
    awid_q    = axi_awid;
    wdata_q   = axi_wdata;
  end

endmodule
