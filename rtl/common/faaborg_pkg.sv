// Shared sizes, formats and packet layout of faaborg-bin.
package faaborg_pkg;

  // SIZES
  localparam int BINS_PER_CYCLE    = 4;
  localparam int NUM_SLICES        = 8;
  localparam int PKT_DEPTH         = 4;   // covers the credit round trip at one packet per two cycles
  localparam int SLICE_SCAN_CHAINS = 16;  // 6,134 flops at first synthesis, at most 450 a chain
  localparam int TOP_SCAN_CHAINS   = 40;  // about 16,000 flops in two clock domains
  localparam int SCAN_PORTS        = TOP_SCAN_CHAINS + NUM_SLICES * SLICE_SCAN_CHAINS;

  // FIELD WIDTHS
  localparam int COORD_W  = 21;
  localparam int COEF_W   = 22;
  localparam int EVAL_W   = 44;
  localparam int PUSH_W   = 31;
  localparam int ID_W     = 28;
  localparam int LINK_W   = 160;
  localparam int BEAT_W   = 264;
  localparam int PACKET_W = 527;

  // PRIMITIVE TYPES
  localparam logic [1:0] PTYPE_TRIANGLE = 2'd0;
  localparam logic [1:0] PTYPE_LINE     = 2'd1;
  localparam logic [1:0] PTYPE_POINT    = 2'd2;
  localparam logic [1:0] PTYPE_RESERVED = 2'd3;

  // LIST ENTRY COVERAGE
  localparam logic [1:0] COVER_NULL    = 2'b00;
  localparam logic [1:0] COVER_PARTIAL = 2'b01;
  localparam logic [1:0] COVER_FULL    = 2'b10;

  // LINK WORD
  typedef struct packed {
    logic [3:0]         pattern;
    logic [1:0]         ptype;
    logic [ID_W-1:0]    prim_id;
    logic [COORD_W-1:0] v2y;
    logic [COORD_W-1:0] v2x;
    logic [COORD_W-1:0] v1y;
    logic [COORD_W-1:0] v1x;
    logic [COORD_W-1:0] v0y;
    logic [COORD_W-1:0] v0x;
  } link_word_t;

  // PACKET
  typedef struct packed {
    logic [COEF_W-1:0] a;
    logic [COEF_W-1:0] b;
    logic [EVAL_W-1:0] e0;
    logic [PUSH_W-1:0] p;
  } edge_t;

  typedef struct packed {
    logic            flush;
    logic [1:0]      ptype;
    logic [ID_W-1:0] prim_id;
    logic [4:0]      by_max;
    logic [4:0]      by_min;
    logic [4:0]      bx_max;
    logic [4:0]      bx_min;
    edge_t [3:0]     edges;
  } packet_t;

  // LIST ENTRY
  typedef struct packed {
    logic [1:0]      coverage;
    logic [1:0]      ptype;
    logic [ID_W-1:0] prim_id;
  } entry_t;

endpackage
