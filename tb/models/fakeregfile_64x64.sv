// Behavioural model of the two-port fakeregfile_64x64 macro with bit write mask.
package fakeregfile_64x64_events;
  bit          armed;        // set by the testbench once reset has acted
  int unsigned both_ports;   // edges with a read and a write, over every instance
  int unsigned same_row;     // of those, edges that read the row being written
  bit          core_running; // armed, and core_rst_n high
  int unsigned write_pin_changes;  // write pins changed with the write enable low
  bit          log_writes;
  realtime     first_write [int];  // per primitive ID, the first edge that writes one of its entries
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

  // WRITE PIN HOLD
  // The slice's write registers are clock-gated by their write strobes, so address, data and mask
  // change only in a cycle that writes. They may load once more as the slice enters reset, so the
  // check rests while core_rst_n is low.
  logic [5:0]  waddr_seen;
  logic [63:0] wdata_seen;
  logic [63:0] wmask_seen;
  bit          running_seen;

  always @(negedge wclk) begin
    if (fakeregfile_64x64_events::core_running && running_seen && wen_in !== 1'b1 &&
        {waddr_in, wdata_in, wmask_in} !== {waddr_seen, wdata_seen, wmask_seen}) begin
      fakeregfile_64x64_events::write_pin_changes++;
      if (fakeregfile_64x64_events::write_pin_changes <= 20)
        $display("ERROR @%0t %m: write pins changed with the write enable low (row %0d, was %0d)", $time,
                 waddr_in, waddr_seen);
    end
    running_seen = fakeregfile_64x64_events::core_running;
    waddr_seen   = waddr_in;
    wdata_seen   = wdata_in;
    wmask_seen   = wmask_in;
  end

  // WRITE LOG
  logic [31:0] written_entry;

  always @(posedge wclk) begin
    if (fakeregfile_64x64_events::log_writes && wen_in === 1'b1) begin
      written_entry = wmask_in[0] ? wdata_in[31:0] : wdata_in[63:32];
      if (written_entry[31:30] != 2'b00 && !fakeregfile_64x64_events::first_write.exists(int'(written_entry[27:0])))
        fakeregfile_64x64_events::first_write[int'(written_entry[27:0])] = $realtime;
    end
  end

endmodule
