// Primitive link source of the testbench.
module link_driver
  import bench_pkg::*;
(
  input  logic         core_clk,
  output logic         prim_valid,
  output logic [159:0] prim_data,
  input  logic         prim_ready
);

  logic [159:0] queue [$];
  logic [159:0] accepted [$];        // words taken by the design, in order
  longint       accepted_cycle [$];  // core cycle of each handshake
  longint       cycle;
  int           gap_percent;         // chance of an idle cycle between words
  bit           fired;
  rng           random;

  initial begin
    prim_valid  = 0;
    prim_data   = '0;
    gap_percent = 0;
    fired       = 0;
    cycle       = 0;
    random      = new(1);
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic bit idle();
    return queue.size() == 0 && !prim_valid;
  endfunction

  task automatic send(input logic [159:0] word);
    queue.push_back(word);
  endtask

  function automatic void reseed(input int unsigned seed);
    random = new(seed);
  endfunction

  // Decides on the falling edge what the next rising edge sees, and notes the handshake there.
  always @(negedge core_clk) begin
    if (fired) begin
      accepted.push_back(prim_data);
      accepted_cycle.push_back(cycle);
      void'(queue.pop_front());
    end
    if (!(prim_valid && !fired)) begin
      prim_valid = 0;
      if (queue.size() != 0 && !random.chance(gap_percent)) begin
        prim_valid = 1;
        prim_data  = queue[0];
      end else begin
        prim_data = {random.next(), random.next(), random.next()};
      end
    end
    fired = prim_valid && prim_ready;
  end

endmodule
