// Tondern-OIT parameters
package oit_pkg;

  // Sizing
  localparam int BANKS = 4;
  localparam int LANES_PER_BANK = 4;
  localparam int SLOTS = 4;
  localparam int FRAGS_PER_BEAT = 8;

  // Widths
  localparam int FRAG_W = 96;
  localparam int ENTRY_W = 6;
  localparam int TILE_W = 22;
  localparam int INDEX_W = 32;
  localparam int ADDR_W = 40;
  localparam int NODE_W = 256;
  localparam int BEAT_W = FRAGS_PER_BEAT * FRAG_W;

  // Credits across the partition boundary
  localparam int LANE_CREDITS = 8;
  localparam int INDEX_CREDITS = 8;
  localparam int NODE_CREDITS = 128;
  localparam int FILL_CREDITS = 4;
  localparam int WBEAT_CREDITS = 8;

  // Scan
  localparam int SCAN_CHAINS_BANK = 4;
  localparam int SCAN_CHAINS_TOP = 17;

  // Lane operations
  localparam logic [1:0] OP_APPEND = 2'd0;
  localparam logic [1:0] OP_FILL = 2'd1;
  localparam logic [1:0] OP_EVICT = 2'd2;

  // Fragment fields
  function automatic logic [13:0] frag_x(input logic [FRAG_W-1:0] frag);
    return frag[13:0];
  endfunction

  function automatic logic [13:0] frag_y(input logic [FRAG_W-1:0] frag);
    return frag[27:14];
  endfunction

  function automatic logic frag_covered(input logic [FRAG_W-1:0] frag);
    return frag[28];
  endfunction

  function automatic logic [31:0] frag_depth(input logic [FRAG_W-1:0] frag);
    return frag[63:32];
  endfunction

  function automatic logic [31:0] frag_color(input logic [FRAG_W-1:0] frag);
    return frag[95:64];
  endfunction

  // Placement of a fragment
  function automatic logic [TILE_W-1:0] frag_tile(input logic [FRAG_W-1:0] frag);
    return {frag[27:17], frag[13:3]};
  endfunction

  function automatic logic [1:0] frag_bank(input logic [FRAG_W-1:0] frag);
    return frag[4:3] ^ frag[18:17];
  endfunction

  function automatic logic [1:0] frag_lane(input logic [FRAG_W-1:0] frag);
    return {frag[14], frag[0]};
  endfunction

  function automatic logic [3:0] frag_pixel(input logic [FRAG_W-1:0] frag);
    return {frag[16:15], frag[2:1]};
  endfunction

endpackage
