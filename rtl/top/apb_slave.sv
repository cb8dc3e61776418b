// APB slave that hands each transfer to the clock-crossing bridge and waits for its answer.
module apb_slave (
  input  logic        apb_clk,
  input  logic        apb_reset_n,

  // APB
  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,        // a transfer starts on PSEL alone
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Command to the bridge, held from cmd_valid until cmd_done
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [11:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata,
  input  logic        cmd_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t state;

  // TRANSFER STATE
  // A transfer starts on PSEL alone, so one whose setup phase fell in the
  // last cycles of reset is still served.
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      state       <= IDLE;
      cmd_valid   <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel) begin
            cmd_valid <= 1'b1;
            state     <= WAIT;
          end
        end
        WAIT: begin
          if (cmd_done) begin
            cmd_valid   <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= cmd_error;
            apb_prdata  <= cmd_rdata;
            state       <= RESPOND;
          end
        end
        default: begin
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          state       <= IDLE;
        end
      endcase
    end
  end

  // HELD COMMAND
  // Not reset, because the core side may still be reading it when the APB
  // domain enters reset.
  always_ff @(posedge apb_clk) begin
    if (apb_reset_n && state == IDLE && apb_psel) begin
      cmd_write <= apb_pwrite;
      cmd_addr  <= apb_paddr;
      cmd_wdata <= apb_pwdata;
    end
  end

endmodule
