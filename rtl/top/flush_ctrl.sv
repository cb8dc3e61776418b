// Sequencer for FLUSH and for the offset-table clear after core reset.
module flush_ctrl
  import faaborg_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset_n,

  // REGISTERS
  input  logic                  flush_write,
  input  logic                  done_clear,
  output logic                  status_done,
  output logic                  status_busy,
  output logic                  status_init,

  // FRONT
  output logic                  flush_req,
  input  logic                  flush_sent,
  output logic                  link_hold,

  // SLICES
  input  logic [NUM_SLICES-1:0] slice_flush_done,

  // BACK
  input  logic                  drain_idle,
  output logic                  clear_start,
  input  logic                  clear_busy
);

  // Cycles from the last flush_done until drain_idle is trusted, so that the
  // last drain requests of the slices have reached the drain engines. The
  // last three are for the registers that drain_idle passes on its way from
  // the drains through the writer.
  localparam int SETTLE_CYCLES = 11;
  localparam int SETTLE_W      = $clog2(SETTLE_CYCLES);

  typedef enum logic [3:0] {
    INIT_START,
    INIT_ARM,
    INIT_WAIT,
    IDLE,
    FLUSH_SEND,
    FLUSH_SLICES,
    FLUSH_SETTLE,
    FLUSH_DRAIN,
    CLEAR_START,
    CLEAR_ARM,
    CLEAR_WAIT
  } state_t;

  state_t                state;
  state_t                state_next;
  logic                  flush_pending;
  logic [NUM_SLICES-1:0] flush_done_q;         // slice pulses, registered on arrival
  logic [NUM_SLICES-1:0] slices_done;
  logic [NUM_SLICES-1:0] slices_done_next;
  logic [SETTLE_W-1:0]   settle_count;
  logic                  flush_accept;

  // A FLUSH written while a flush runs is ignored. One written during the
  // clear after reset is held and starts when the clear ends.
  assign flush_accept     = flush_write && !status_busy;
  assign slices_done_next = slices_done | flush_done_q;

  // The slices lie up to 400 um away, so their pulses are registered first
  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      flush_done_q <= '0;
    else
      flush_done_q <= slice_flush_done;
  end

  // NEXT STATE
  always_comb begin
    state_next = state;
    case (state)
      INIT_START:   state_next = INIT_ARM;
      INIT_ARM:     if (clear_busy) state_next = INIT_WAIT;
      INIT_WAIT: begin
        if (!clear_busy)
          state_next = (flush_pending || flush_accept) ? FLUSH_SEND : IDLE;
      end
      IDLE:         if (flush_accept) state_next = FLUSH_SEND;
      FLUSH_SEND:   if (flush_sent) state_next = FLUSH_SLICES;
      FLUSH_SLICES: if (&slices_done_next) state_next = FLUSH_SETTLE;
      FLUSH_SETTLE: if (settle_count == '0) state_next = FLUSH_DRAIN;
      FLUSH_DRAIN:  if (drain_idle) state_next = CLEAR_START;
      CLEAR_START:  state_next = CLEAR_ARM;
      CLEAR_ARM:    if (clear_busy) state_next = CLEAR_WAIT;
      CLEAR_WAIT:   if (!clear_busy) state_next = IDLE;
      default:      state_next = IDLE;
    endcase
  end

  // STATE AND OUTPUTS
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      state         <= INIT_START;
      flush_pending <= 1'b0;
      slices_done   <= '0;
      settle_count  <= '0;
      flush_req     <= 1'b0;
      link_hold     <= 1'b1;
      clear_start   <= 1'b1;
      status_busy   <= 1'b0;
      status_init   <= 1'b1;
      status_done   <= 1'b0;
    end else begin
      state       <= state_next;
      flush_req   <= state_next == FLUSH_SEND;
      link_hold   <= state_next != IDLE;
      clear_start <= state_next == INIT_START || state_next == CLEAR_START;
      status_init <= state_next == INIT_START || state_next == INIT_ARM || state_next == INIT_WAIT;

      if (state == IDLE || state_next == IDLE)
        status_busy <= 1'b0;
      if (flush_accept || state_next == FLUSH_SEND)
        status_busy <= 1'b1;

      if (status_init && flush_accept)
        flush_pending <= 1'b1;
      if (state_next == FLUSH_SEND)
        flush_pending <= 1'b0;

      if (state == FLUSH_SEND || state == FLUSH_SLICES)
        slices_done <= slices_done_next;
      else
        slices_done <= '0;

      if (state_next == FLUSH_SETTLE && state != FLUSH_SETTLE)
        settle_count <= SETTLE_W'(SETTLE_CYCLES - 1);
      else if (settle_count != '0)
        settle_count <= settle_count - 1'b1;

      // The end of a flush wins over a clear of DONE in the same cycle
      if (state == CLEAR_WAIT && state_next == IDLE)
        status_done <= 1'b1;
      else if (done_clear || flush_accept)
        status_done <= 1'b0;
    end
  end

endmodule
