// The link input as it stood at commit b6e1bd2, before prim_ready got a register
// of its own: the reference for the proof in this folder. Taken by
// git show b6e1bd2:rtl/top/link_input.sv, with the module renamed.
// Primitive link input registers with a registered ready at one primitive per two cycles.
module link_input_before
  import faaborg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              prim_valid,
  input  logic [LINK_W-1:0] prim_data,
  output logic              prim_ready,

  input  logic              link_hold,
  input  logic              flush_req,

  input  logic              write_slot,
  input  logic              fifo_room,
  output logic              prim_accepted,
  output logic [LINK_W-1:0] link_word,
  output logic              link_idle
);

  logic capture_clk;
  logic ready_next;
  logic ready_q;

  // PIN REGISTERS
  clock_gate u_capture_gate (
    .clk_in      (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .clk_out     (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    link_word <= prim_data;
  end

  // READY
  // Ready is raised only in the cycle after a FIFO write slot, so an accepted
  // word always reaches the FIFO in the next write slot. The cycle after
  // flush_req or link_hold is first seen, ready is low; a word accepted in that
  // first cycle still counts as before the flush.
  assign ready_next = write_slot && fifo_room && !link_hold && !flush_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      prim_accepted <= 1'b0;
    end else begin
      ready_q       <= ready_next;
      prim_accepted <= prim_valid && ready_q;
    end
  end

  // The ready flop sees the synchronized reset one edge late, so the port is
  // also gated by that reset. No word is then taken at an edge at which the
  // link is in reset.
  assign prim_ready = ready_q && rst_n;

  assign link_idle = !ready_q && !prim_accepted;

endmodule
