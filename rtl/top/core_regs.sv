// Core-clock register file behind the APB bridge.
module core_regs (
  input  logic              core_clk,
  input  logic              core_reset_n,
  input  logic              scan_en,

  // ACCESS
  input  logic              reg_access,
  input  logic              reg_write,
  input  logic [11:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,
  output logic              reg_error,

  // CONFIGURATION
  output logic [15:0][31:0] pattern,
  output logic [31:0]       scissor,
  output logic [39:4]       list_base,
  output logic [4:0]        stride_log2,

  // CONTROL
  output logic              flush_write,     // CTRL.FLUSH written
  output logic              done_clear,      // STATUS.DONE written with 1
  output logic              clear_counters,

  // STATUS
  input  logic              status_done,
  input  logic              status_busy,
  input  logic              status_init,
  input  logic              overflow,
  input  logic              prim_error,
  input  logic              axi_error,

  // COUNTS
  input  logic [31:0]       prim_count,
  input  logic [31:0]       drop_count,
  input  logic [31:0]       issue_count,
  input  logic [31:0]       stall_count,
  input  logic [31:0]       lost_count,
  input  logic [31:0]       beat_count,
  input  logic [31:0]       stale_b_count
);

  // ADDRESSES
  localparam logic [11:0] ADDR_CTRL          = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_SCISSOR       = 12'h008;
  localparam logic [11:0] ADDR_STRIDE_LOG2   = 12'h00C;
  localparam logic [11:0] ADDR_LIST_BASE_LO  = 12'h010;
  localparam logic [11:0] ADDR_LIST_BASE_HI  = 12'h014;
  localparam logic [11:0] ADDR_PRIM_COUNT    = 12'h020;
  localparam logic [11:0] ADDR_DROP_COUNT    = 12'h024;
  localparam logic [11:0] ADDR_ISSUE_COUNT   = 12'h028;
  localparam logic [11:0] ADDR_STALL_COUNT   = 12'h02C;
  localparam logic [11:0] ADDR_LOST_COUNT    = 12'h030;
  localparam logic [11:0] ADDR_BEAT_COUNT    = 12'h034;
  localparam logic [11:0] ADDR_STALE_B_COUNT = 12'h038;
  localparam logic [11:0] ADDR_PATTERN       = 12'h040;

  localparam logic [31:0] PATTERN_RESET      = 32'h8080_8080;

  logic        write;
  logic        pattern_hit;
  logic [3:0]  pattern_index;
  logic        stride_legal;
  logic        sticky_overflow;
  logic        sticky_prim_error;
  logic        sticky_axi_error;
  logic [4:0]  scissor_x_min;
  logic [4:0]  scissor_y_min;
  logic [4:0]  scissor_x_max;
  logic [4:0]  scissor_y_max;
  logic [15:0] pattern_clk;

  // DECODE
  assign write         = reg_access && reg_write;
  assign pattern_hit   = reg_addr[11:6] == ADDR_PATTERN[11:6] && reg_addr[1:0] == 2'b00;
  assign pattern_index = reg_addr[5:2];
  assign stride_legal  = reg_wdata[31:5] == '0 && reg_wdata[4:0] >= 5'd5 && reg_wdata[4:0] <= 5'd20;

  // READ DATA AND ERRORS
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    case (reg_addr)
      ADDR_CTRL:          reg_rdata = '0;
      ADDR_STATUS:        reg_rdata = {26'b0, status_init, sticky_axi_error, sticky_prim_error,
                                       sticky_overflow, status_busy, status_done};
      ADDR_SCISSOR:       reg_rdata = scissor;
      ADDR_STRIDE_LOG2:   reg_rdata = {27'b0, stride_log2};
      ADDR_LIST_BASE_LO:  reg_rdata = {list_base[31:4], 4'b0};
      ADDR_LIST_BASE_HI:  reg_rdata = {24'b0, list_base[39:32]};
      ADDR_PRIM_COUNT:    reg_rdata = prim_count;
      ADDR_DROP_COUNT:    reg_rdata = drop_count;
      ADDR_ISSUE_COUNT:   reg_rdata = issue_count;
      ADDR_STALL_COUNT:   reg_rdata = stall_count;
      ADDR_LOST_COUNT:    reg_rdata = lost_count;
      ADDR_BEAT_COUNT:    reg_rdata = beat_count;
      ADDR_STALE_B_COUNT: reg_rdata = stale_b_count;
      default: begin
        if (pattern_hit)
          reg_rdata = pattern[pattern_index];
        else
          reg_error = 1'b1;
      end
    endcase
    if (reg_write && reg_addr == ADDR_STRIDE_LOG2 && !stride_legal)
      reg_error = 1'b1;
  end

  // CONTROL PULSES
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      flush_write    <= 1'b0;
      done_clear     <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      flush_write    <= write && reg_addr == ADDR_CTRL && reg_wdata[0];
      clear_counters <= write && reg_addr == ADDR_CTRL && reg_wdata[1];
      done_clear     <= write && reg_addr == ADDR_STATUS && reg_wdata[0];
    end
  end

  // STICKY STATUS
  // A new event wins over a clear in the same cycle.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sticky_overflow   <= 1'b0;
      sticky_prim_error <= 1'b0;
      sticky_axi_error  <= 1'b0;
    end else begin
      if (overflow)
        sticky_overflow <= 1'b1;
      else if (write && reg_addr == ADDR_STATUS && reg_wdata[2])
        sticky_overflow <= 1'b0;
      if (prim_error)
        sticky_prim_error <= 1'b1;
      else if (write && reg_addr == ADDR_STATUS && reg_wdata[3])
        sticky_prim_error <= 1'b0;
      if (axi_error)
        sticky_axi_error <= 1'b1;
      else if (write && reg_addr == ADDR_STATUS && reg_wdata[4])
        sticky_axi_error <= 1'b0;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      scissor_x_min <= 5'd0;
      scissor_y_min <= 5'd0;
      scissor_x_max <= 5'd31;
      scissor_y_max <= 5'd31;
      stride_log2   <= 5'd10;
      list_base     <= '0;
    end else if (write) begin
      if (reg_addr == ADDR_SCISSOR) begin
        scissor_x_min <= reg_wdata[4:0];
        scissor_y_min <= reg_wdata[12:8];
        scissor_x_max <= reg_wdata[20:16];
        scissor_y_max <= reg_wdata[28:24];
      end
      if (reg_addr == ADDR_STRIDE_LOG2 && stride_legal)
        stride_log2 <= reg_wdata[4:0];
      if (reg_addr == ADDR_LIST_BASE_LO)
        list_base[31:4] <= reg_wdata[31:4];
      if (reg_addr == ADDR_LIST_BASE_HI)
        list_base[39:32] <= reg_wdata[7:0];
    end
  end

  assign scissor = {3'b0, scissor_y_max, 3'b0, scissor_x_max, 3'b0, scissor_y_min, 3'b0, scissor_x_min};

  // PATTERN STORE
  // Each pattern has its own gated clock, open for a write to it and during
  // reset so that the synchronous reset value loads.
  for (genvar i = 0; i < 16; i++) begin : gen_pattern
    logic        pattern_enable;
    logic [31:0] pattern_value;

    assign pattern_enable = !core_reset_n || (write && pattern_hit && pattern_index == 4'(i));

    clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (pattern_enable),
      .test_enable (scan_en),
      .clk_out     (pattern_clk[i])
    );

    always_ff @(posedge pattern_clk[i]) begin
      if (!core_reset_n)
        pattern_value <= PATTERN_RESET;
      else
        pattern_value <= reg_wdata;
    end

    assign pattern[i] = pattern_value;
  end

endmodule
