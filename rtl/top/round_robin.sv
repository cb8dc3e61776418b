// Round-robin pick of one request, lowest index first above the last pick.
module round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,   // the pick was taken this cycle
  output logic [WIDTH-1:0] pick       // one-hot, zero without a request
);

  logic [WIDTH-1:0] upper_q;          // positions above the last pick
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] candidates;

  assign upper_request = request & upper_q;
  assign candidates    = (|upper_request) ? upper_request : request;
  assign pick          = candidates & ~(candidates - WIDTH'(1));

  always_ff @(posedge clk) begin
    if (!rst_n)
      upper_q <= '0;
    else if (advance)
      upper_q <= ~((pick << 1) - WIDTH'(1));
  end

endmodule
