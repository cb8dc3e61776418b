// Behavioural model of the latch-based integrated clock gate cell.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // Enable is captured while the clock is low, so GCLK never glitches
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

  // CLOSE CHECK
  // A gate whose enable is never low after reset gates nothing. Every gate of the design has
  // idle cycles after each reset, so each must be seen closed at least once in a run.
  bit seen;
  bit closed;
  bit reported;

  initial begin
    seen     = 0;
    closed   = 0;
    reported = 0;
  end

  always @(posedge CLK) begin
    if (bench_pkg::gates_armed) begin
      if (!seen) begin
        seen = 1;
        bench_pkg::gates_seen++;
      end
      if (!closed && ENA === 1'b0 && SE === 1'b0) begin
        closed = 1;
        bench_pkg::gates_closed++;
      end
      if (bench_pkg::gates_report && !closed && !reported) begin
        reported = 1;
        $display("ERROR @%0t %m: clock gate never closed after reset", $time);
      end
    end
  end

endmodule
