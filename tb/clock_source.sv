// Free-running clock whose period a plusarg can set.
module clock_source #(
  parameter string PLUSARG   = "period_ns=%f",
  parameter real   PERIOD_NS = 10.0,
  parameter real   PHASE_NS  = 0.0
) (
  output logic clk
);

  real period_ns;
  real high_ns;
  real low_ns;

  // Halves are rounded to whole picoseconds so that the period stays within 1 ps of the request.
  initial begin
    clk = 0;
    period_ns = PERIOD_NS;
    if (PLUSARG != "")
      void'($value$plusargs(PLUSARG, period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    #(PHASE_NS);
    forever begin
      clk = 1;
      #(high_ns);
      clk = 0;
      #(low_ns);
    end
  end

endmodule
