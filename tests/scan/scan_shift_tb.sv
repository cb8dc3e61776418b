// Shifts a random stream and then its complement through every scan chain of a netlist in shift mode.
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_ports.svh"

  localparam real HALF_PERIOD = 5.0;  // shift clock of 10 ns
  localparam int MAX_CHAINS = 512;

  int chain_count;
  int in_index [MAX_CHAINS];
  int out_index [MAX_CHAINS];
  int length [MAX_CHAINS];
  bit inverted [MAX_CHAINS];
  bit stream [MAX_CHAINS][$];
  int mismatches [MAX_CHAINS];
  int checked [MAX_CHAINS];

  // CHAIN LIST
  task automatic read_chains();
    string path;
    int file;
    int fields;
    int a, b, c, d;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    chain_count = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d\n", a, b, c, d);
      if (fields != 4) break;
      in_index[chain_count] = a;
      out_index[chain_count] = b;
      length[chain_count] = c;
      inverted[chain_count] = d[0];
      chain_count++;
    end
    $fclose(file);
    if (chain_count == 0) $fatal(1, "no chains in %s", path);
  endtask

  initial begin
    int longest;
    int cycles;
    int errors;
    read_chains();

    longest = 0;
    for (int c = 0; c < chain_count; c++) longest = (length[c] > longest) ? length[c] : longest;
    cycles = 2 * (longest + 8);

    // STREAMS
    // The second half is the first half inverted, so every flop holds both values.
    for (int c = 0; c < chain_count; c++) begin
      for (int t = 0; t < cycles / 2; t++) stream[c].push_back(1'($urandom));
      for (int t = 0; t < cycles / 2; t++) stream[c].push_back(!stream[c][t]);
    end

    tie_inputs();
    scan_en = 1'b1;
    scan_in = '0;
    set_clocks(1'b0);

    // SHIFT
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < chain_count; c++) scan_in[in_index[c]] = stream[c][t];
      #(HALF_PERIOD);
      set_clocks(1'b1);
      #(HALF_PERIOD / 2);
      for (int c = 0; c < chain_count; c++) begin
        logic expected;
        logic seen;
        if (t < length[c] - 1) continue;
        expected = stream[c][t - length[c] + 1] ^ inverted[c];
        seen = scan_out[out_index[c]];
        checked[c]++;
        if (seen !== expected) begin
          if (mismatches[c] < 4)
            $display("chain %0d: cycle %0d scan_out[%0d] is %b, expected %b", c, t, out_index[c], seen, expected);
          mismatches[c]++;
        end
      end
      #(HALF_PERIOD / 2);
      set_clocks(1'b0);
    end

    // RESULT
    errors = 0;
    for (int c = 0; c < chain_count; c++) begin
      $display("chain scan_in[%0d] to scan_out[%0d]: %0d flops, %s, %0d bits checked, %0d wrong",
               in_index[c], out_index[c], length[c], inverted[c] ? "inverted" : "true",
               checked[c], mismatches[c]);
      if (mismatches[c] != 0 || checked[c] < cycles - length[c]) errors++;
    end
    if (errors != 0) $error("SCAN SHIFT FAIL: %0d of %0d chains", errors, chain_count);
    else $display("SCAN SHIFT PASS: %0d chains", chain_count);
    $finish;
  end

endmodule
