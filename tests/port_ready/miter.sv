// prim_ready of the link input before and after its port register, from any
// start state: rst_n is the register that takes rst_next_n, as in the reset
// synchronizer, and the two ports must agree from the first edge on.
module miter
  import faaborg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_next_n,
  input  logic              scan_en,
  input  logic              prim_valid,
  input  logic [LINK_W-1:0] prim_data,
  input  logic              link_hold,
  input  logic              flush_req,
  input  logic              write_slot,
  input  logic              fifo_room
);

  logic              rst_n;
  logic              ready_before, ready_after;
  logic              accepted_before, accepted_after;
  logic              idle_before, idle_after;
  logic [LINK_W-1:0] word_before, word_after;
  logic              started = 1'b0;

  always_ff @(posedge clk) begin
    rst_n   <= rst_next_n;
    started <= 1'b1;
  end

  link_input_before u_before (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .prim_valid (prim_valid), .prim_data (prim_data),
    .prim_ready (ready_before), .link_hold (link_hold), .flush_req (flush_req), .write_slot (write_slot),
    .fifo_room (fifo_room), .prim_accepted (accepted_before), .link_word (word_before), .link_idle (idle_before)
  );

  link_input u_after (
    .clk (clk), .rst_n (rst_n), .rst_next_n (rst_next_n), .scan_en (scan_en), .prim_valid (prim_valid),
    .prim_data (prim_data), .prim_ready (ready_after), .link_hold (link_hold), .flush_req (flush_req),
    .write_slot (write_slot), .fifo_room (fifo_room), .prim_accepted (accepted_after), .link_word (word_after),
    .link_idle (idle_after)
  );

  always_comb begin
    if (started) begin
      assert (ready_before == ready_after);
    end
  end

endmodule
