// Packet broadcast to the eight slices as two beats, paced by one credit counter per slice.
module broadcast
  import faaborg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  packet_valid,
  input  packet_t               packet,
  output logic                  packet_pop,

  input  logic [NUM_SLICES-1:0] pkt_credit,
  output logic                  pkt_valid,
  output logic                  pkt_first,
  output logic [BEAT_W-1:0]     pkt_data
);

  localparam int CREDIT_W = $clog2(PKT_DEPTH + 1);

  logic [NUM_SLICES-1:0][CREDIT_W-1:0] credit;
  logic                all_credit;
  logic                start;
  logic                second_beat;
  logic                beat_clk;

  // CREDITS
  always_comb begin
    all_credit = 1'b1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (credit[s] == '0) begin
        all_credit = 1'b0;
      end
    end
  end

  assign start      = packet_valid && !second_beat && all_credit;
  assign packet_pop = second_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        credit[s] <= CREDIT_W'(PKT_DEPTH);
      end
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        credit[s] <= credit[s] + CREDIT_W'(pkt_credit[s]) - CREDIT_W'(start);
      end
    end
  end

  // BEATS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      pkt_valid   <= 1'b0;
    end else begin
      second_beat <= start;
      pkt_valid   <= start || second_beat;
    end
  end

  // Beat 0 is on the bus while beat 1 is loaded
  assign pkt_first = second_beat;

  clock_gate u_beat_gate (
    .clk_in      (clk),
    .enable      (start || second_beat),
    .test_enable (scan_en),
    .clk_out     (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    pkt_data <= second_beat ? BEAT_W'(packet[PACKET_W-1:BEAT_W]) : packet[BEAT_W-1:0];
  end

`ifndef SYNTHESIS
  // A slice never returns more credits than it was given. The check waits for
  // the first reset, since a random start state is not yet cleared.
  // Four reset cycles in a row arm them: from a random start the reset copy
  // can show up to three stray low cycles before the real reset arrives.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1)
      reset_cycles <= 3'd0;
    else if (reset_cycles != 3'd4)
      reset_cycles <= reset_cycles + 3'd1;
    if (reset_cycles == 3'd4)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        assert (!(pkt_credit[s] && !start && (credit[s] == CREDIT_W'(PKT_DEPTH))))
          else $error("broadcast: credit overflow on slice %0d", s);
      end
    end
  end
`endif

endmodule
