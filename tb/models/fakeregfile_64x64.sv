// Behavioural model of the two-port fakeregfile_64x64 macro with bit write mask.
package fakeregfile_64x64_events;
  bit          armed;        // set by the testbench once reset has acted
  int unsigned both_ports;   // edges with a read and a write, over every instance
  int unsigned same_row;     // of those, edges that read the row being written
endpackage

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
  // cycle, so the model returns unknown data there. The event is reported and
  // counted only while the testbench has armed the check, because the ports
  // hold random values before reset in runs from a random start state.
  always_ff @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in)
      rdata_out <= 'x;
    else if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // COLLISION CHECK
  always @(posedge rclk) begin
    if (fakeregfile_64x64_events::armed && ren_in === 1'b1 && wen_in === 1'b1) begin
      fakeregfile_64x64_events::both_ports++;
      if (raddr_in === waddr_in) begin
        fakeregfile_64x64_events::same_row++;
        if (fakeregfile_64x64_events::same_row <= 20)
          $display("ERROR @%0t %m: row %0d read and written at one edge", $time, raddr_in);
      end
    end
  end

endmodule
