// AXI4 write responder with a memory model keyed by address.
module axi_slave
  import bench_pkg::*;
(
  input  logic         core_clk,
  input  logic         fabric_rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [39:0]  axi_awaddr,
  input  logic         axi_awid,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [127:0] axi_wdata,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic         axi_bid,
  output logic [1:0]   axi_bresp
);

  // BEHAVIOUR
  int          aw_ready_percent;   // 100 keeps AWREADY high
  int          w_ready_percent;
  int          b_delay_min;        // cycles from the write's data to its response
  int          b_delay_max;
  int          slverr_percent;
  bit          hold_aw;            // AWREADY forced low
  bit          hold_w;             // WREADY forced low
  bit          hold_b;             // no response presented
  bit          drop_at_reset;      // a fabric whose ARESETn is fabric_rst_n (FABRIC RESET below)
  logic [1:0]  reset_bresp;        // BRESP of a write taken while fabric_rst_n is low
  rng          random;

  // MEMORY
  logic [127:0] memory [logic [39:0]];      // content as the fabric commits it, at the response
  logic [127:0] pass_data [logic [39:0]];   // beats of the current pass
  int           pass_count [logic [39:0]];
  int           skip_pairs;                 // writes from before a core reset, kept out of the pass

  // TRAFFIC
  logic [40:0]  aw_queue [$];     // {id, address}
  logic [127:0] w_queue [$];
  logic [168:0] pending [2][$];   // {id, address, data} per id, in response order
  longint       pending_due [2][$];
  bit           pending_in_pass [2][$];
  bit           pending_in_reset [2][$];
  longint       cycle;
  longint       aw_count, w_count, b_count, b_error_count;
  longint       last_w_cycle;
  bit           aw_fire, w_fire, b_fire;
  logic         axi_awid_q;       // payload at the handshake
  logic [39:0]  axi_awaddr_q;
  logic [127:0] axi_wdata_q;
  int           b_side;           // id of the response on the bus

  // FABRIC RESET
  // With drop_at_reset the model drops every write that it holds as fabric_rst_n falls: both
  // queues, the paired writes not yet answered and the response on the bus, which falls at once.
  // A dropped pair never reaches memory and leaves the pass. Its READYs stay with the test, so a
  // half offered at an edge with fabric_rst_n low is taken as a new write, which is answered with
  // reset_bresp once fabric_rst_n is high again. No response is presented while it is low, and the
  // oldest response due goes first.
  realtime      fall_time;
  realtime      edge_time;        // of the last rising edge
  bit           edge_in_reset;    // fabric_rst_n was low at it
  bit           fall_pending;     // fallen, not yet acted on
  int           reset_aw_left;    // halves taken in reset, at the front of their queues
  int           reset_w_left;
  logic [39:0]  dropped [$];      // addresses of the dropped pairs of the pass
  int           dropped_pairs, dropped_halves, dropped_responses;

  function automatic void reset_model();
    aw_queue.delete();
    w_queue.delete();
    pending[0].delete();
    pending[1].delete();
    pending_due[0].delete();
    pending_due[1].delete();
    pending_in_pass[0].delete();
    pending_in_pass[1].delete();
    pending_in_reset[0].delete();
    pending_in_reset[1].delete();
    reset_aw_left = 0;
    reset_w_left  = 0;
    axi_awready = 0;
    axi_wready  = 0;
    axi_bvalid  = 0;
    axi_bid     = 0;
    axi_bresp   = 0;
    aw_fire     = 0;
    w_fire      = 0;
    b_fire      = 0;
  endfunction

  initial begin
    aw_ready_percent = 100;
    w_ready_percent  = 100;
    b_delay_min      = 1;
    b_delay_max      = 1;
    slverr_percent   = 0;
    hold_aw          = 0;
    hold_w           = 0;
    hold_b           = 0;
    drop_at_reset    = 0;
    reset_bresp      = 2'b00;
    fall_pending     = 0;
    edge_in_reset    = 0;
    fall_time        = 0;
    edge_time        = 0;
    dropped_pairs    = 0;
    dropped_halves   = 0;
    dropped_responses = 0;
    skip_pairs       = 0;
    random           = new(7);
    cycle            = 0;
    aw_count         = 0;
    w_count          = 0;
    b_count          = 0;
    b_error_count    = 0;
    last_w_cycle     = 0;
    reset_model();
  end

  function automatic void reseed(input int unsigned seed);
    random = new(seed);
  endfunction

  // writes raised and not answered: a lone AW, or a pair waiting for its response
  function automatic int outstanding(input int id);
    int count;
    count = pending[id].size() + (axi_bvalid && b_side == id ? 1 : 0);
    foreach (aw_queue[i])
      if (aw_queue[i][40] == id)
        count++;
    return count;
  endfunction

  function automatic void start_pass();
    pass_data.delete();
    pass_count.delete();
    dropped.delete();
  endfunction

  // every write held, as the fabric's reset takes it
  function automatic void drop_writes();
    dropped_halves += aw_queue.size() + w_queue.size();
    aw_queue.delete();
    w_queue.delete();
    for (int id = 0; id < 2; id++) begin
      foreach (pending[id][i]) begin
        logic [39:0] address;
        address = pending[id][i][167:128];
        dropped_pairs++;
        if (pending_in_pass[id][i]) begin
          dropped.push_back(address);
          pass_count[address]--;
          if (pass_count[address] == 0) begin
            pass_count.delete(address);
            pass_data.delete(address);
          end
        end
      end
      pending[id].delete();
      pending_due[id].delete();
      pending_in_pass[id].delete();
      pending_in_reset[id].delete();
    end
    reset_aw_left = 0;
    reset_w_left  = 0;
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    edge_time     = $realtime;
    edge_in_reset = !fabric_rst_n;
  end

  always @(negedge fabric_rst_n)
    if (drop_at_reset) begin
      fall_time    = $realtime;
      fall_pending = 1;
      if (axi_bvalid)
        dropped_responses++;
      axi_bvalid   = 0;
    end

  // Decides on the falling edge what the next rising edge sees, and notes the handshakes there.
  always @(negedge core_clk) begin
    if (!fabric_rst_n && !drop_at_reset) begin
      reset_model();
    end else begin
      bit fell_before_edge;
      fell_before_edge = fall_pending && fall_time < edge_time;
      if (fell_before_edge) begin
        drop_writes();
        fall_pending = 0;
        b_fire = 0;
      end

      // handshakes of the last rising edge
      if (aw_fire) begin
        aw_queue.push_back({axi_awid_q, axi_awaddr_q});
        aw_count++;
        if (edge_in_reset)
          reset_aw_left++;
      end
      if (w_fire) begin
        w_queue.push_back(axi_wdata_q);
        w_count++;
        last_w_cycle = cycle;
        if (edge_in_reset)
          reset_w_left++;
      end
      if (b_fire) begin
        axi_bvalid = 0;
        b_count++;
        if (axi_bresp != 0)
          b_error_count++;
      end

      // pair addresses with data
      while (aw_queue.size() != 0 && w_queue.size() != 0) begin
        logic [40:0]  aw;
        logic [127:0] data;
        int id;
        aw   = aw_queue.pop_front();
        data = w_queue.pop_front();
        id   = int'(aw[40]);
        pending_in_reset[id].push_back(reset_aw_left > 0 || reset_w_left > 0);
        if (reset_aw_left > 0)
          reset_aw_left--;
        if (reset_w_left > 0)
          reset_w_left--;
        if (skip_pairs > 0) begin
          skip_pairs--;
          pending_in_pass[id].push_back(0);
        end else begin
          pass_data[aw[39:0]] = data;
          pass_count[aw[39:0]] = pass_count.exists(aw[39:0]) ? pass_count[aw[39:0]] + 1 : 1;
          pending_in_pass[id].push_back(1);
        end
        pending[id].push_back({aw[40], aw[39:0], data});
        pending_due[id].push_back(cycle + random.range(b_delay_min, b_delay_max));
      end
      if (fall_pending) begin
        drop_writes();
        fall_pending = 0;
      end

      // response: either id whose head is due, oldest first within an id
      if (!axi_bvalid && !hold_b && fabric_rst_n) begin
        bit due [2];
        int pick;
        for (int id = 0; id < 2; id++)
          due[id] = pending[id].size() != 0 && pending_due[id][0] <= cycle;
        pick = -1;
        if (due[0] && due[1] && drop_at_reset)
          pick = pending_due[1][0] < pending_due[0][0] ? 1 : 0;
        else if (due[0] && due[1])
          pick = int'(random.next() % 2);
        else if (due[0])
          pick = 0;
        else if (due[1])
          pick = 1;
        if (pick >= 0) begin
          logic [168:0] write;
          bit in_reset;
          write = pending[pick].pop_front();
          void'(pending_due[pick].pop_front());
          void'(pending_in_pass[pick].pop_front());
          in_reset = pending_in_reset[pick].pop_front();
          memory[write[167:128]] = write[127:0];
          axi_bvalid = 1;
          axi_bid    = write[168];
          axi_bresp  = random.chance(slverr_percent) ? 2'b10 : 2'b00;
          if (in_reset)
            axi_bresp = reset_bresp;
          b_side     = pick;
        end
      end

      // ready for the next edge
      axi_awready = !hold_aw && random.chance(aw_ready_percent);
      axi_wready  = !hold_w && random.chance(w_ready_percent);
      aw_fire = axi_awvalid && axi_awready;
      w_fire  = axi_wvalid && axi_wready;
      b_fire  = axi_bvalid && axi_bready;
      axi_awid_q   = axi_awid;
      axi_awaddr_q = axi_awaddr;
      axi_wdata_q  = axi_wdata;
    end
  end

endmodule
