// Event counters read through the register file.
module perf_counters
  import faaborg_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  clear_counters,

  // EVENTS
  input  logic                  prim_accepted,
  input  logic                  prim_dropped,
  input  logic [NUM_SLICES-1:0] perf_issue,
  input  logic [NUM_SLICES-1:0] perf_stall,
  input  logic [NUM_SLICES-1:0] perf_lost,
  input  logic                  beat_done,
  input  logic                  stale_b,

  // COUNTS
  output logic [31:0]           prim_count,
  output logic [31:0]           drop_count,
  output logic [31:0]           issue_count,
  output logic [31:0]           stall_count,
  output logic [31:0]           lost_count,
  output logic [31:0]           beat_count,
  output logic [31:0]           stale_b_count
);

  localparam int SUM_W = $clog2(NUM_SLICES + 1);

  logic                  prim_accepted_q;
  logic                  prim_dropped_q;
  logic [NUM_SLICES-1:0] perf_issue_q;
  logic [NUM_SLICES-1:0] perf_stall_q;
  logic [NUM_SLICES-1:0] perf_lost_q;
  logic                  beat_done_q;
  logic                  stale_b_q;
  logic [SUM_W-1:0]      issue_sum;
  logic [SUM_W-1:0]      stall_sum;
  logic [SUM_W-1:0]      lost_sum;
  logic [SUM_W-1:0]      issue_sum_q;
  logic [SUM_W-1:0]      stall_sum_q;
  logic [SUM_W-1:0]      lost_sum_q;

  // EVENT REGISTERS
  // The sources sit across the whole unit, so every event is registered here
  // before it reaches an adder.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      prim_accepted_q <= 1'b0;
      prim_dropped_q  <= 1'b0;
      perf_issue_q    <= '0;
      perf_stall_q    <= '0;
      perf_lost_q     <= '0;
      beat_done_q     <= 1'b0;
      stale_b_q       <= 1'b0;
    end else begin
      prim_accepted_q <= prim_accepted;
      prim_dropped_q  <= prim_dropped;
      perf_issue_q    <= perf_issue;
      perf_stall_q    <= perf_stall;
      perf_lost_q     <= perf_lost;
      beat_done_q     <= beat_done;
      stale_b_q       <= stale_b;
    end
  end

  // SLICE SUMS
  // The event registers are pulled towards the slices, so the sums get a
  // register stage of their own ahead of the 32-bit adders.
  always_comb begin
    issue_sum = '0;
    stall_sum = '0;
    lost_sum  = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      issue_sum = issue_sum + SUM_W'(perf_issue_q[s]);
      stall_sum = stall_sum + SUM_W'(perf_stall_q[s]);
      lost_sum  = lost_sum + SUM_W'(perf_lost_q[s]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      issue_sum_q <= '0;
      stall_sum_q <= '0;
      lost_sum_q  <= '0;
    end else begin
      issue_sum_q <= issue_sum;
      stall_sum_q <= stall_sum;
      lost_sum_q  <= lost_sum;
    end
  end

  // COUNTERS
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || clear_counters) begin
      prim_count    <= '0;
      drop_count    <= '0;
      issue_count   <= '0;
      stall_count   <= '0;
      lost_count    <= '0;
      beat_count    <= '0;
      stale_b_count <= '0;
    end else begin
      prim_count    <= prim_count + 32'(prim_accepted_q);
      drop_count    <= drop_count + 32'(prim_dropped_q);
      issue_count   <= issue_count + 32'(issue_sum_q);
      stall_count   <= stall_count + 32'(stall_sum_q);
      lost_count    <= lost_count + 32'(lost_sum_q);
      beat_count    <= beat_count + 32'(beat_done_q);
      stale_b_count <= stale_b_count + 32'(stale_b_q);
    end
  end

endmodule
