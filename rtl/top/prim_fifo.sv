// Primitive FIFO of 256 link words in two single-port macros with alternating write and read slots.
module prim_fifo
  import faaborg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              write_valid,
  input  logic [LINK_W-1:0] write_word,
  output logic              write_slot,
  output logic              fifo_room,

  output logic              read_valid,
  output logic [LINK_W-1:0] read_word,
  input  logic              read_ready,
  output logic              fifo_empty
);

  logic       read_phase;      // 0 write slot, 1 read slot
  logic [8:0] count;
  logic [7:0] write_address;
  logic [7:0] read_address;
  logic       read_issue;
  logic       macro_ce;
  logic       macro_we;
  logic [7:0] macro_address;

  // SLOTS
  assign write_slot = !read_phase;

  // The macros hold rd_out until the next read, so they serve as the output
  // register. A read is issued only once the previous word has been taken.
  assign read_issue = read_phase && (count != 9'd0) && !read_valid;

  assign macro_ce      = (write_valid && !read_phase) || read_issue;
  assign macro_we      = !read_phase;
  assign macro_address = read_phase ? read_address : write_address;

  // Room for one more accept after the write of this cycle
  assign fifo_room  = write_valid ? (count < 9'd255) : !count[8];
  assign fifo_empty = (count == 9'd0) && !read_valid;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase    <= 1'b0;
      count         <= 9'd0;
      write_address <= 8'd0;
      read_address  <= 8'd0;
      read_valid    <= 1'b0;
    end else begin
      read_phase <= !read_phase;
      if (write_valid && !read_phase) begin
        write_address <= write_address + 8'd1;
        count         <= count + 9'd1;
      end
      if (read_issue) begin
        read_address <= read_address + 8'd1;
        count        <= count - 9'd1;
        read_valid   <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

  // MACROS
  fifo_ram_data u_ram_data (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_address),
    .wdata (write_word[127:0]),
    .rdata (read_word[127:0])
  );

  fifo_ram_tag u_ram_tag (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_address),
    .wdata (write_word[159:128]),
    .rdata (read_word[159:128])
  );

`ifndef SYNTHESIS
  // Writes arrive only in write slots, and never into a full FIFO. The checks
  // wait for the first reset, since a random start state is not yet cleared.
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
    if (checks_armed && rst_n && write_valid) begin
      assert (!read_phase) else $error("prim_fifo: write in a read slot");
      assert (!count[8]) else $error("prim_fifo: write while full");
    end
  end
`endif

endmodule
