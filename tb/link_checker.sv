// Protocol checks of the primitive link.
module link_checker (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         prim_valid,
  input  logic [159:0] prim_data,
  input  logic         prim_ready,
  input  logic         enable
);

  int unsigned errors;
  int          reset_cycles;      // core cycles since core_rst_n fell
  int          up_cycles;         // core cycles since core_rst_n rose
  logic         valid_q;
  logic         ready_q;
  logic [159:0] data_q;

  initial begin
    errors       = 0;
    reset_cycles = 0;
    up_cycles    = 0;
    valid_q      = 0;
    ready_q      = 0;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR link @%0t: %s", $time, text);
  endtask

  // Sampled at the rising edge, where the handshake happens; the testbench drives on the falling one.
  always @(posedge core_clk) begin
    reset_cycles = core_rst_n ? 0 : reset_cycles + 1;
    up_cycles    = core_rst_n ? up_cycles + 1 : 0;
    if (enable) begin
      if (valid_q && !ready_q && !prim_valid)
        report("prim_valid dropped before prim_ready");
      if (valid_q && !ready_q && prim_valid && prim_data != data_q)
        report("prim_data changed while waiting for prim_ready");
      // Two synchronizer flops and the registered copy put the link in reset
      // at edge 3, so edge 3 is the last that may take a word. A word taken
      // at a later edge would be lost.
      if (reset_cycles >= 4 && prim_ready)
        report($sformatf("prim_ready high at edge %0d of core_rst_n, with the link in reset", reset_cycles));
      // the offset-table clear takes 256 cycles after the reset
      if (up_cycles > 0 && up_cycles <= 256 && prim_ready)
        report($sformatf("prim_ready high %0d cycles after core_rst_n rose, during the offset-table clear", up_cycles));
    end
    valid_q = prim_valid;
    ready_q = prim_ready;
    data_q  = prim_data;
  end

endmodule
