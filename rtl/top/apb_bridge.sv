// Four-phase request/acknowledge bridge that carries register accesses from apb_clk to core_clk.
module apb_bridge (
  // APB SIDE
  input  logic        apb_clk,
  input  logic        apb_reset_n,
  input  logic        core_reset_apb_n,   // core domain in reset, seen in apb_clk
  input  logic        cmd_valid,
  input  logic        cmd_write,          // held by the slave while cmd_valid
  input  logic [11:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        cmd_done,
  output logic [31:0] cmd_rdata,
  output logic        cmd_error,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        apb_reset_core_n,   // APB domain in reset, seen in core_clk
  output logic        reg_access,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_RELEASE
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACK
  } core_state_t;

  apb_state_t  apb_state;
  core_state_t core_state;

  logic        request;
  logic        request_core;
  logic        ack;
  logic        ack_apb;
  logic [31:0] resp_rdata;        // held while ack is high
  logic        resp_error;
  logic        core_side_reset_n;

  // APB SIDE HANDSHAKE
  // Reset leaves the state in APB_RELEASE, so no request is raised until an
  // acknowledge still in flight from before the reset has dropped.
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      apb_state <= APB_RELEASE;
      request   <= 1'b0;
      cmd_done  <= 1'b0;
      cmd_error <= 1'b0;
      cmd_rdata <= '0;
    end else begin
      cmd_done <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (cmd_valid && !core_reset_apb_n) begin
            cmd_done  <= 1'b1;
            cmd_error <= 1'b1;
            cmd_rdata <= '0;
            apb_state <= APB_RELEASE;
          end else if (cmd_valid) begin
            request   <= 1'b1;
            apb_state <= APB_REQUEST;
          end
        end
        APB_REQUEST: begin
          // An access that the core served before its reset completes normally
          if (ack_apb) begin
            request   <= 1'b0;
            cmd_done  <= 1'b1;
            cmd_error <= resp_error;
            cmd_rdata <= resp_rdata;
            apb_state <= APB_RELEASE;
          end else if (!core_reset_apb_n) begin
            request   <= 1'b0;
            cmd_done  <= 1'b1;
            cmd_error <= 1'b1;
            cmd_rdata <= '0;
            apb_state <= APB_RELEASE;
          end
        end
        default: begin
          if (!ack_apb)
            apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  sync_2ff u_ack_sync (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_apb)
  );

  // CORE SIDE HANDSHAKE
  // Either reset returns this side to idle with the acknowledge low.
  assign core_side_reset_n = core_reset_n && apb_reset_core_n;

  sync_2ff u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_side_reset_n) begin
      core_state <= CORE_IDLE;
      reg_access <= 1'b0;
      ack        <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_core) begin
            reg_access <= 1'b1;
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          reg_access <= 1'b0;
          ack        <= 1'b1;
          core_state <= CORE_ACK;
        end
        default: begin
          if (!request_core) begin
            ack        <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // HELD DATA
  // The command is stable from the request until the acknowledge is seen,
  // and the response from the acknowledge until the request drops.
  always_ff @(posedge core_clk) begin
    if (core_side_reset_n && core_state == CORE_IDLE && request_core) begin
      reg_write <= cmd_write;
      reg_addr  <= cmd_addr;
      reg_wdata <= cmd_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_side_reset_n && core_state == CORE_ACCESS) begin
      resp_rdata <= reg_rdata;
      resp_error <= reg_error;
    end
  end

endmodule
