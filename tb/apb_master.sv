// APB requester of the testbench.
module apb_master (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int unsigned accesses;
  int unsigned timeouts;
  int          wait_limit = 4000;  // apb_clk cycles
  bit          aborted;            // last access cut short by apb_rst_n
  time         start_time;         // setup phase of the last access

  initial begin
    psel     = 0;
    penable  = 0;
    pwrite   = 0;
    paddr    = '0;
    pwdata   = '0;
    accesses = 0;
    timeouts = 0;
  end

  // Drives on the falling edge and samples there, so nothing races the slave's rising edge.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit slverr);
    int waited;
    aborted = 0;
    rdata   = '0;
    slverr  = 0;
    @(negedge apb_clk);
    start_time = $time;
    psel    = 1;
    penable = 0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? wdata : $urandom;
    @(negedge apb_clk);
    penable = 1;
    waited  = 0;
    while (!(pready && apb_rst_n)) begin
      if (!apb_rst_n) begin
        aborted = 1;
        break;
      end
      if (waited == wait_limit) begin
        timeouts++;
        $display("ERROR apb: no PREADY on %s 0x%03h after %0d cycles", write ? "write" : "read", address, waited);
        break;
      end
      @(negedge apb_clk);
      waited++;
    end
    rdata  = prdata;
    slverr = pslverr;
    @(negedge apb_clk);
    psel    = 0;
    penable = 0;
    accesses++;
  endtask

  // Requests are served by one process, so that callers stay small.
  bit          request;          // set by a caller, cleared once served
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] response_rdata;
  bit          response_slverr;

  initial begin
    request = 0;
    forever begin
      wait (request);
      access(request_write, request_address, request_wdata, response_rdata, response_slverr);
      request = 0;
    end
  end

  // Requester's side of apb_rst_n: an access in flight is dropped.
  always @(negedge apb_rst_n) begin
    psel    = 0;
    penable = 0;
  end

endmodule
