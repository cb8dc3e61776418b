// Block walker with the one-cycle step loop.
module slice_walker
  import faaborg_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           scan_en,

  // packet buffer head
  input  logic                           head_ready,
  input  logic [3:0][COEF_W-1:0]         head_a,
  input  logic [3:0][COEF_W-1:0]         head_b,
  input  logic [3:0][EVAL_W-1:0]         head_start,
  input  logic [3:0][EVAL_W-1:0]         head_full_base,
  input  logic [4:0]                     head_bx_min,
  input  logic [4:0]                     head_bx_max,
  input  logic [4:0]                     head_by_min,
  input  logic [4:0]                     head_by_max,
  input  logic [ID_W-1:0]                head_prim_id,
  input  logic [1:0]                     head_ptype,
  input  logic [3:0]                     head_col_first,
  input  logic [3:0]                     head_row_first,
  input  logic [3:0]                     head_col_last,
  input  logic [3:0]                     head_row_last,
  input  logic                           head_last_col,
  input  logic                           head_last_row,
  output logic                           take,

  input  logic                           stall,

  // issued block
  output logic                           active,
  output logic                           issue,
  output logic                           fresh,         // the issued block is the primitive's first
  output logic [3:0][EVAL_W-1:0]         block_value,
  output logic [3:0]                     block_col,
  output logic [3:0]                     block_row,

  // primitive values for the classify stage
  output logic [3:0][COEF_W-1:0]         minus_a,       // -|A|
  output logic [3:0][COEF_W-1:0]         minus_b,       // -|B|
  output logic [3:0][COEF_W:0]           minus_ab,      // -|A| - |B|
  output logic [3:0][EVAL_W-1:0]         full_base,     // -P - 1 - (|A| + |B|) * 2^14
  output logic [3:0]                     a_positive,
  output logic [3:0]                     b_positive,
  output logic [4:0]                     bx_min,
  output logic [4:0]                     bx_max,
  output logic [4:0]                     by_min,
  output logic [4:0]                     by_max,
  output logic [ID_W-1:0]                prim_id,
  output logic [1:0]                     ptype
);

  // CONTROL STATE
  logic       active_q;
  logic       fresh_q;
  logic       last_col_q;
  logic       last_row_q;
  logic [3:0] col_q;
  logic [3:0] row_q;

  // PRIMITIVE REGISTERS
  logic [3:0][COEF_W-1:0] a_q;
  logic [3:0][COEF_W-1:0] b_q;
  logic [3:0]             a_positive_q;
  logic [3:0]             b_positive_q;
  logic [3:0][COEF_W-1:0] minus_a_q;
  logic [3:0][COEF_W-1:0] minus_b_q;
  logic [3:0][COEF_W:0]   minus_ab_q;
  logic [3:0][EVAL_W-1:0] full_base_q;
  logic [4:0]             bx_min_q;
  logic [4:0]             bx_max_q;
  logic [4:0]             by_min_q;
  logic [4:0]             by_max_q;
  logic [ID_W-1:0]        prim_id_q;
  logic [1:0]             ptype_q;
  logic [3:0]             col_first_q;
  logic [3:0]             col_last_q;
  logic [3:0]             row_last_q;
  logic                   first_last_col_q;

  // STEP VALUES
  logic [3:0][EVAL_W-1:0] value_q;
  logic [3:0][EVAL_W-1:0] row_value_q;

  // STEP CHOICE
  // Only flop outputs feed the choice: an edge with A <= 0 whose block-max
  // value is negative ends the row, since every block further right is outside too.
  logic row_exit;
  logic step_col;
  logic step_row;
  logic finish;

  assign issue    = active_q & ~stall;
  assign row_exit = last_col_q | (|(~a_positive_q & {value_q[3][EVAL_W-1], value_q[2][EVAL_W-1],
                                                     value_q[1][EVAL_W-1], value_q[0][EVAL_W-1]}));
  assign step_col = issue & ~row_exit;
  assign step_row = issue & row_exit & ~last_row_q;
  assign finish   = issue & row_exit & last_row_q;
  assign take     = head_ready & (~active_q | finish);

  // CONTROL UPDATE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      active_q   <= 1'b0;
      fresh_q    <= 1'b0;
      last_col_q <= 1'b0;
      last_row_q <= 1'b0;
      col_q      <= '0;
      row_q      <= '0;
    end else begin
      active_q <= take | (active_q & ~finish);
      fresh_q  <= take | (fresh_q & ~issue);
      if (take) begin
        col_q      <= head_col_first;
        row_q      <= head_row_first;
        last_col_q <= head_last_col;
        last_row_q <= head_last_row;
      end else if (step_col) begin
        col_q      <= col_q + 4'd4;
        last_col_q <= ({1'b0, col_q} + 5'd8) > {1'b0, col_last_q};
      end else if (step_row) begin
        col_q      <= col_first_q;
        row_q      <= row_q + 4'd2;
        last_col_q <= first_last_col_q;
        last_row_q <= ({1'b0, row_q} + 5'd4) > {1'b0, row_last_q};
      end
    end
  end

  // PRIMITIVE LOAD
  logic [3:0][COEF_W-1:0] load_minus_a;
  logic [3:0][COEF_W-1:0] load_minus_b;
  logic [3:0][COEF_W:0]   load_minus_ab;
  logic [3:0]             load_a_positive;
  logic [3:0]             load_b_positive;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      load_a_positive[e] = ~head_a[e][COEF_W-1] & (|head_a[e]);
      load_b_positive[e] = ~head_b[e][COEF_W-1] & (|head_b[e]);
      load_minus_a[e]    = load_a_positive[e] ? (~head_a[e] + 1'b1) : head_a[e];
      load_minus_b[e]    = load_b_positive[e] ? (~head_b[e] + 1'b1) : head_b[e];
      load_minus_ab[e]   = {load_minus_a[e][COEF_W-1], load_minus_a[e]}
                         + {load_minus_b[e][COEF_W-1], load_minus_b[e]};
    end
  end

  logic primitive_clk;

  clock_gate u_gate_primitive (
    .clk_in      (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .clk_out     (primitive_clk)
  );

  always_ff @(posedge primitive_clk) begin
    a_q              <= head_a;
    b_q              <= head_b;
    a_positive_q     <= load_a_positive;
    b_positive_q     <= load_b_positive;
    minus_a_q        <= load_minus_a;
    minus_b_q        <= load_minus_b;
    minus_ab_q       <= load_minus_ab;
    full_base_q      <= head_full_base;
    bx_min_q         <= head_bx_min;
    bx_max_q         <= head_bx_max;
    by_min_q         <= head_by_min;
    by_max_q         <= head_by_max;
    prim_id_q        <= head_prim_id;
    ptype_q          <= head_ptype;
    col_first_q      <= head_col_first;
    col_last_q       <= head_col_last;
    row_last_q       <= head_row_last;
    first_last_col_q <= head_last_col;
  end

  // STEP LOOP
  // One add per candidate and a three-way select, with hold done by the clock
  // gate. The low 17 (column) and 16 (row) bits never change, so each adder
  // covers only the upper bits, and both are built as prefix adders because
  // this loop sets the clock.
  localparam int COL_ADD_W = EVAL_W - 17;
  localparam int ROW_ADD_W = EVAL_W - 16;

  logic [3:0][EVAL_W-1:0] value_next;
  logic [3:0][EVAL_W-1:0] row_value_next;
  logic [3:0][EVAL_W-1:0] next_col_value;
  logic [3:0][EVAL_W-1:0] next_row_value;

  for (genvar e = 0; e < 4; e++) begin : g_step
    logic [COL_ADD_W-1:0] col_sum;
    logic [ROW_ADD_W-1:0] row_sum;

    slice_prefix_adder #(.WIDTH(COL_ADD_W)) u_col_adder (
      .a   (value_q[e][EVAL_W-1:17]),
      .b   ({{(COL_ADD_W-COEF_W){a_q[e][COEF_W-1]}}, a_q[e]}),
      .sum (col_sum)
    );

    slice_prefix_adder #(.WIDTH(ROW_ADD_W)) u_row_adder (
      .a   (row_value_q[e][EVAL_W-1:16]),
      .b   ({{(ROW_ADD_W-COEF_W){b_q[e][COEF_W-1]}}, b_q[e]}),
      .sum (row_sum)
    );

    assign next_col_value[e] = {col_sum, value_q[e][16:0]};
    assign next_row_value[e] = {row_sum, row_value_q[e][15:0]};
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (step_col) begin
        value_next[e] = next_col_value[e];
      end else if (step_row) begin
        value_next[e] = next_row_value[e];
      end else begin
        value_next[e] = head_start[e];
      end
      row_value_next[e] = step_row ? next_row_value[e] : head_start[e];
    end
  end

  logic value_clk;
  logic row_value_clk;

  clock_gate u_gate_value (
    .clk_in      (core_clk),
    .enable      (step_col | step_row | take),
    .test_enable (scan_en),
    .clk_out     (value_clk)
  );

  clock_gate u_gate_row_value (
    .clk_in      (core_clk),
    .enable      (step_row | take),
    .test_enable (scan_en),
    .clk_out     (row_value_clk)
  );

  always_ff @(posedge value_clk) begin
    value_q <= value_next;
  end

  always_ff @(posedge row_value_clk) begin
    row_value_q <= row_value_next;
  end

  // OUTPUTS
  assign active      = active_q;
  assign fresh       = fresh_q;
  assign block_value = value_q;
  assign block_col   = col_q;
  assign block_row   = row_q;
  assign minus_a     = minus_a_q;
  assign minus_b     = minus_b_q;
  assign minus_ab    = minus_ab_q;
  assign full_base   = full_base_q;
  assign a_positive  = a_positive_q;
  assign b_positive  = b_positive_q;
  assign bx_min      = bx_min_q;
  assign bx_max      = bx_max_q;
  assign by_min      = by_min_q;
  assign by_max      = by_max_q;
  assign prim_id     = prim_id_q;
  assign ptype       = ptype_q;

endmodule
