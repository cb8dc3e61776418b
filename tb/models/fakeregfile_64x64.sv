// Behavioural model of the two-port fakeregfile_64x64 macro with bit write mask.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // READ PORT
  // The macro gives no defined result for a read and a write of one row in one
  // cycle, so the model returns unknown data there and the bench's image check
  // shows any use of it. Stopping the run instead would also stop runs from a
  // random start state, where the ports hold random values before reset.
  always_ff @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in)
      rdata_out <= 'x;
    else if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
