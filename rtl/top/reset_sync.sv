// Reset synchronizers for the core, APB and fabric resets, with their cross-domain views.
module reset_sync
  import faaborg_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  apb_clk,
  input  logic                  core_rst_n,         // asynchronous pin
  input  logic                  apb_rst_n,          // asynchronous pin
  input  logic                  fabric_rst_n,       // asynchronous pin

  output logic                  core_reset_n,       // core_clk, top units
  output logic                  core_reset_next_n,  // core_clk, the value core_reset_n takes at the next edge
  output logic [NUM_SLICES-1:0] slice_reset_n,      // core_clk, one copy per slice
  output logic                  fabric_reset_n,     // core_clk, AXI state kept over a core reset
  output logic                  apb_reset_n,        // apb_clk
  output logic                  apb_reset_core_n,   // core_clk, APB domain in reset
  output logic                  core_reset_apb_n    // apb_clk, core domain in reset
);

  logic core_sync_n;
  logic core_view_n;
  logic core_view_delay_n;

  // CORE DOMAIN
  sync_2ff u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_sync_n)
  );

  assign core_reset_next_n = core_sync_n;

  // Top units and slices leave reset in the same cycle
  always_ff @(posedge core_clk) begin
    core_reset_n  <= core_sync_n;
    slice_reset_n <= {NUM_SLICES{core_sync_n}};
  end

  // FABRIC RESET
  // The writer masks the AXI VALIDs with the second stage itself, so that
  // they are low from the third edge after the pin. A registered copy would
  // leave them high at one more edge.
  sync_2ff u_fabric_sync (
    .clk (core_clk),
    .d   (fabric_rst_n),
    .q   (fabric_reset_n)
  );

  // APB DOMAIN
  sync_2ff u_apb_sync (
    .clk (apb_clk),
    .d   (apb_rst_n),
    .q   (apb_reset_n)
  );

  // CROSS-DOMAIN VIEWS
  // The core side takes the APB reset from the pin, so it stops serving
  // requests before the APB side has dropped them.
  sync_2ff u_apb_to_core (
    .clk (core_clk),
    .d   (apb_rst_n),
    .q   (apb_reset_core_n)
  );

  // Taken from the core reset flop, so the APB side sees the core in reset
  // until the core synchronizer and its copy have released. Two more stages
  // hold the view so that an access whose PSEL rises within two apb_clk
  // cycles of the pin's release still ends with PSLVERR.
  sync_2ff u_core_to_apb (
    .clk (apb_clk),
    .d   (core_reset_n),
    .q   (core_view_n)
  );

  always_ff @(posedge apb_clk) begin
    core_view_delay_n <= core_view_n;
    core_reset_apb_n  <= core_view_delay_n;
  end

endmodule
