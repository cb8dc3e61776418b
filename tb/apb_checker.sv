// Protocol checks of the APB port.
module apb_checker (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic        pready,
  input  logic        pslverr,
  input  logic        enable
);

  int unsigned errors;
  logic        psel_q;
  logic        penable_q;
  logic        pready_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;

  initial begin
    errors    = 0;
    psel_q    = 0;
    penable_q = 0;
    pready_q  = 0;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR apb @%0t: %s", $time, text);
  endtask

  always @(posedge apb_clk) begin
    if (enable && apb_rst_n) begin
      if (penable && !psel)
        report("PENABLE without PSEL");
      if (psel && penable && !psel_q)
        report("access phase without a setup phase");
      if (psel_q && !(penable_q && pready_q) && psel && (pwrite != pwrite_q || paddr != paddr_q || (pwrite && pwdata != pwdata_q)))
        report("address or data changed during a transfer");
      if (psel_q && penable_q && !pready_q && !(psel && penable))
        report("transfer left before PREADY");
    end
    psel_q    = psel;
    penable_q = penable;
    pready_q  = pready;
    pwrite_q  = pwrite;
    paddr_q   = paddr;
    pwdata_q  = pwdata;
  end

endmodule
