// List buffer memory: one fakeregfile_64x64 written one 32-bit entry at a time through the mask.
module list_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_row,
  input  logic [1:0]  write_mask,     // bit 0 = bits 31:0, bit 1 = bits 63:32
  input  logic [31:0] write_entry,
  input  logic        read_enable,
  input  logic [5:0]  read_row,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  ({write_entry, write_entry}),
    .wmask_in  ({{32{write_mask[1]}}, {32{write_mask[0]}}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data)
  );

endmodule
